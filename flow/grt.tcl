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

# Congestion is allowed here so that the timing and paths below are written.
# The stage fails after them while any tile overflows. The router writes its
# report only when a tile overflows, so an old one is removed first.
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

# A congested route stops here, with its paths written: antenna repair on it
# loses the routes (EST-0005 in the first try of run 006)
if {$congested_tiles} {
    write_long_paths $stage_dir/long_paths.txt 60
    flow_fail "$congested_tiles tiles overflow at global route, see $stage_dir/congestion.rpt"
}

# ----------------------------------------------------------------------------
# Timing repair at global route
# ----------------------------------------------------------------------------
# Only what the tree stage left is repaired. The repair runs ahead of
# the antenna diodes, because the resizer loses its parasitics state after
# them (EST-0104).
# The route is held incrementally, so that only the nets that the repair and
# the legalizer change are routed again.
#
# Slew and capacitance are repaired first, on the routes' lengths: in run 005
# the tree stage's repair left long nets (up to 476 fF on one buffer) that
# only the ECO saw, and 112 pins over their slew limit stayed at sign-off.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "grt: electrical violations $electrical"
if {($electrical > 0 || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0)} {
    global_route -start_incremental
    repair_design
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

# SRAM clock lead on the routes, beside the worst hold slack at each
# macro's inputs, which the lead is there to give
foreach corner $analysis_corners {
    set mean($corner) [mean_clock_arrival core_clk $corner]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set leads {}
    set hold {}
    set hold_pin {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        set pin "[$inst getName]/$name"
        if {$name in $sram_clock_pins} {
            if {![llength $leads]} {
                set arrival [clock_arrival_at $pin core_clk]
                set leads [lmap corner $analysis_corners {expr {$mean($corner) - [dict get $arrival $corner]}}]
            }
            continue
        }
        set slack [get_property [sta::find_pin $pin] slack_min]
        if {[string is double -strict $slack] && ($hold eq "" || $slack < $hold)} {
            set hold $slack
            set hold_pin $name
        }
    }
    puts [format "grt: SRAM clock %-16s lead %s ns (%s), worst input hold %.3f ns at %s" [$inst getName] \
        [join [lmap lead $leads {format %.3f $lead}] " / "] [join $analysis_corners " / "] $hold $hold_pin]
}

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
write_worst_net_caps $stage_dir/worst_nets.txt 100
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $grt_setup_floor} {
    flow_fail "setup misses by more than [expr {-$grt_setup_floor}] ns at global route"
}
write_db $stage_dir/$design_top.odb
