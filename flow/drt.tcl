# ============================================================================
# drt.tcl    Detailed route
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Guides come from the global route stored in the database, and the layers
# from set_routing_layers in open.tcl
detailed_route \
    -output_drc $stage_dir/route_drc.rpt \
    -droute_end_iter $drt_end_iteration \
    -verbose 1

# ----------------------------------------------------------------------------
# Antennas on the routed wires
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/antenna.tcl
set antenna_left [repair_routed_antennas drt $antenna_drt_rounds]

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------
set violations 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set report [open $stage_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "drt: $violations routing violations"

# A routed database with violations is kept under its own name for debugging
if {$violations} {
    write_db $stage_dir/${design_top}_violations.odb
    flow_fail "$violations routing violations remain, see $stage_dir/route_drc.rpt"
}
write_db $stage_dir/$design_top.odb
