# ============================================================================
# grt.tcl    Global route, antenna repair, timing at global route
# ============================================================================

set ::clock_tree_built 1
set analysis_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/corners.tcl

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Clock nets take the same layers as the signals
set_routing_layers -clock $min_signal_layer-$max_signal_layer

# Congestion is allowed here so that the reports below are written. The stage
# fails after them while any tile overflows. The router writes its report only
# when a tile overflows, so an old one is removed first.
file delete -force $stage_dir/congestion.rpt
global_route \
    -guide_file $stage_dir/$design_top.guide \
    -congestion_iterations 30 \
    -congestion_report_file $stage_dir/congestion.rpt \
    -allow_congestion \
    -verbose

set congested_tiles 0
if {[file exists $stage_dir/congestion.rpt]} {
    set report [open $stage_dir/congestion.rpt]
    set congested_tiles [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "grt: $congested_tiles congested tiles"

estimate_parasitics -global_routing
print_corner_slacks grt-route

# ----------------------------------------------------------------------------
# Timing repair at global route
# ----------------------------------------------------------------------------
# Only what the tree stage left is repaired, and a congested route not at
# all, because its detours would mislead the repair. The repair runs ahead of
# the antenna diodes, because the resizer loses its parasitics state after
# them (EST-0104).
# The route is held incrementally, so that only the nets that the repair and
# the legalizer change are routed again.
if {!$congested_tiles && ([sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0)} {
    global_route -start_incremental
    repair_timing -setup -repair_tns 100
    unset_dont_use $hold_cells
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
    estimate_parasitics -global_routing
    print_corner_slacks grt-repair
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes only, because jumpers reroute a large part of the design each round
repair_antennas $antenna_cell \
    -diode_only \
    -iterations $antenna_iterations \
    -ratio_margin $antenna_margin
check_antennas -report_file $stage_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
print_clock_tree_figures grt
print_corner_slacks grt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_supply_pins

# Setup reads worse at global route than once extracted, so only a clear miss
# stops the flow ahead of detailed routing.
write_stage_report grt global_routing
write_long_paths $stage_dir/long_paths.txt 60
if {$congested_tiles} {
    flow_fail "$congested_tiles tiles overflow at global route, see $stage_dir/congestion.rpt"
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $grt_setup_floor} {
    flow_fail "setup misses by more than [expr {-$grt_setup_floor}] ns at global route"
}
write_db $stage_dir/$design_top.odb
