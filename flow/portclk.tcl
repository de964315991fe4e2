# ============================================================================
# portclk.tcl    Early port-register clock groups brought to the mean
# ============================================================================
# The port budgets count from the mean arrival of a clock at the block's
# registers, and sign-off allows a port register at most 0.5 ns from that
# mean. A clock gate whose registers are port registers can sit at a shallow
# point of the tree, so that its whole group arrives early: in run 015 the
# pass-through's two gates clocked their 256 data flops 0.79 ns before the
# core_clk mean at the slow corner. This stage finds, on the routed
# database, every clock gate whose port registers arrive on average more
# than the aim before the mean, and puts a chain of clock buffers ahead of
# the gate's clock pin until the group's mean lies within the aim. Only the
# new buffers are placed and only their nets routed. The stage is dropped
# where it leaves setup or hold worse.

set ::clock_tree_built 1
set analysis_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/antenna.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A group is moved when its mean lies more than port_clock_trigger before the
# register mean at the slow corner, and buffers are added until it lies
# within port_clock_aim; each buffer adds about 0.1 ns there. The aim leaves
# the group a little early on purpose: the pass-through inputs reach their
# flops through one buffer, and their fast-corner hold (+0.308 ns in run
# 015) falls by the move at that corner, about 0.45 times the slow one.
set port_clock_trigger 0.35
set port_clock_aim     0.30
set port_clock_buffer  sg13g2_buf_2
set port_clock_max_buffers 12
set dry_run [expr {[info exists ::env(PORT_CLOCKS_DRY_RUN)] && $::env(PORT_CLOCKS_DRY_RUN)}]

read_extracted_parasitics routed $::env(INPUT_DB)
print_corner_slacks portclk-routed
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Port registers by clock gate
# ----------------------------------------------------------------------------
# Registers that capture from a data input or launch to an output
proc port_register_names {} {
    set names {}
    # Clocks, resets and the test pins are not data ports
    set skip {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set data 1
        foreach pattern $skip {
            if {[string match $pattern $name]} {
                set data 0
            }
        }
        if {$data} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match "scan_out*" [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    foreach path [find_timing_paths -from $inputs -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        dict set names [get_full_name $cell] $cell
    }
    foreach path [find_timing_paths -to $outputs -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        dict set names [get_full_name $cell] $cell
    }
    return $names
}

# The clock gate above a register, through clock buffers and inverters, or
# "" where the register hangs on the tree without a gate
proc clock_gate_of {inst} {
    set iterm ""
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
            set iterm $term
            break
        }
    }
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set up [$driver getInst]
        set master [[$up getMaster] getName]
        if {[string match "*lgcp*" $master]} {
            return $up
        }
        if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_inv_*" $master]} {
            return ""
        }
        set net ""
        foreach term [$up getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set net [$term getNet]
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            return $pin
        }
    }
    return ""
}

# Mean of the slow-corner arrivals at a list of clock pins (ns)
proc mean_arrival {pins clock} {
    # Arrivals are read off the timing graph, which an edit leaves stale
    sta::find_timing_cmd 1
    set sum 0.0
    set count 0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $times $clock slow]} {
            flow_fail "no slow-corner arrival of $clock at [get_full_name $pin]"
        }
        set sum [expr {$sum + [sta::time_sta_ui [dict get $times $clock slow]]}]
        incr count
    }
    if {!$count} {
        flow_fail "no clock pins to average"
    }
    return [expr {$sum / $count}]
}

proc register_mean {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means slow]} {
        flow_fail "no slow-corner mean of $clock"
    }
    return [sta::time_sta_ui [dict get $means slow]]
}

set port_names [port_register_names]
puts "portclk: [dict size $port_names] port registers"
if {[dict size $port_names] < 100} {
    flow_fail "only [dict size $port_names] port registers found"
}
set groups {}
dict for {name cell} $port_names {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} {
        flow_fail "port register $name is not in the database"
    }
    set gate [clock_gate_of $inst]
    if {$gate eq ""} continue
    set pin [register_clock_pin $cell]
    if {$pin eq ""} continue
    dict lappend groups [$gate getName] $pin
}

set mean [register_mean core_clk]
puts [format "portclk: core_clk register mean %.3f ns at the slow corner" $mean]
set early {}
dict for {gate pins} $groups {
    set group_mean [mean_arrival $pins core_clk]
    puts [format "portclk: gate %s, %d port registers, mean %.3f ns (%.3f ns from the register mean)" \
        $gate [llength $pins] $group_mean [expr {$group_mean - $mean}]]
    if {$mean - $group_mean > $port_clock_trigger} {
        dict set early $gate $pins
    }
}
puts "portclk: [dict size $early] gates more than $port_clock_trigger ns early"
if {$dry_run} {
    exit 0
}
if {![dict size $early]} {
    file copy -force $::env(INPUT_DB) $stage_dir/$design_top.odb
    puts "portclk: nothing to move"
    exit 0
}

# ----------------------------------------------------------------------------
# Buffer chains ahead of the early gates
# ----------------------------------------------------------------------------
remove_fillers
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
global_route -start_incremental
estimate_parasitics -placement
foreach {corner scale} $extraction_cap_scale {
    read_spef -corner $corner $stage_dir/${design_top}_routed_$corner.spef
}

set made 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {gate pins} $early {
    set gate_inst [$block findInst $gate]
    lassign [$gate_inst getLocation] x y
    set chain 0
    while {$chain < $port_clock_max_buffers} {
        set group_mean [mean_arrival $pins core_clk]
        if {$mean - $group_mean <= $port_clock_aim} break
        set clock_pin [get_pins $gate/CLK]
        insert_buffer -buffer_cell $port_clock_buffer -load_pins $clock_pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name portclk_buf$made -net_name portclk_net$made
        set iterm [$gate_inst findITerm CLK]
        set new_net [$iterm getNet]
        set driver [$new_net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $port_clock_buffer} {
            flow_fail "insert_buffer put no $port_clock_buffer ahead of $gate/CLK"
        }
        $new_net setSigType CLOCK
        estimate_parasitics -placement
        foreach {corner scale} $extraction_cap_scale {
            read_spef -corner $corner $stage_dir/${design_top}_routed_$corner.spef
        }
        incr made
        incr chain
    }
    puts [format "portclk: gate %s, %d buffers, port registers now %.3f ns from the mean (placement estimates)" \
        $gate $chain [expr {[mean_arrival $pins core_clk] - $mean}]]
}

# Only the new buffers move
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![dict exists $existing [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the nets on the new buffers
set changed {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] $net
    }
}
puts "portclk: $made buffers, [dict size $changed] nets routed again"
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_portclk.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
global_connect
repair_routed_antennas portclk $antenna_drt_rounds

set report [open $stage_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "portclk: $violations routing violations"
if {$violations} {
    write_db $stage_dir/${design_top}_violations.odb
    flow_fail "$violations routing violations after the port clock repair, see $stage_dir/route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set moved_db $stage_dir/${design_top}_moved.odb
write_db $moved_db
read_extracted_parasitics moved $moved_db
print_corner_slacks portclk
set mean_after [register_mean core_clk]
dict for {gate pins} $early {
    puts [format "portclk-after: gate %s, port registers %.3f ns from the register mean %.3f ns" \
        $gate [expr {[mean_arrival $pins core_clk] - $mean_after}] $mean_after]
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_after < $setup_before - 0.02 || $hold_after < min($hold_before, 0.0) - 0.005} {
    puts [format "portclk: repair dropped, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
        $setup_before $setup_after $hold_before $hold_after]
    file copy -force $::env(INPUT_DB) $stage_dir/$design_top.odb
} else {
    file copy -force $moved_db $stage_dir/$design_top.odb
}
