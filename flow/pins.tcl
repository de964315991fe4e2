# ============================================================================
# pins.tcl    SRAM input slew repair on the routed database
# ============================================================================

set ::clock_tree_built 1
set analysis_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/antenna.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The SRAMs' data, address and control inputs allow 0.5952 ns at the slow
# corner. The ECO's repair_design left long nets from small placement
# buffers over it (run 012: 0.667 ns at the window SRAMs' B_ADDR[5], 480 um
# from its buf_4), so each such net gets a buffer beside the SRAM pins. A
# repaired pin aims at 0.50 ns, so that the reroute cannot take it over.
set sram_pin_max_slew 0.50
set sram_pin_buffer   sg13g2_buf_4

read_extracted_parasitics routed $::env(INPUT_DB)
print_corner_slacks pins-routed
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# SRAM input pins over the aim, by net
proc sram_pin_misses {} {
    global sram_pin_max_slew sram_clock_pins
    set misses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            if {[$net getSigType] ne "SIGNAL"} continue
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getName] in $sram_clock_pins} continue
            set slew [get_property [get_pins $name] slew_max]
            if {![string is double -strict $slew]} {
                flow_fail "no slew at SRAM pin $name: '$slew'"
            }
            if {$slew > $sram_pin_max_slew} {
                dict lappend misses [$net getName] [list $iterm $slew $name]
            }
        }
    }
    return $misses
}

proc print_sram_pin_misses {stage} {
    global sram_pin_max_slew
    set count 0
    dict for {net pins} [sram_pin_misses] {
        foreach entry $pins {
            lassign $entry iterm slew name
            incr count
            puts [format "%s: SRAM pin %s on %s at %.3f ns" $stage $name $net $slew]
        }
    }
    puts [format "%s: %d SRAM pins over %.3f ns at the slow corner" $stage $count $sram_pin_max_slew]
    return $count
}

set misses [sram_pin_misses]
if {[print_sram_pin_misses pins] == 0} {
    write_db $stage_dir/$design_top.odb
    puts "pins: nothing to repair"
    return
}

# ----------------------------------------------------------------------------
# Buffers beside the SRAM pins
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
dict for {net_name pins} $misses {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach entry $pins {
        lassign $entry iterm slew name
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            flow_fail "SRAM pin $name has no shape"
        }
        incr sum_x $x
        incr sum_y $y
        lappend loads [get_pins $name]
    }
    set count [llength $loads]
    insert_buffer -buffer_cell $sram_pin_buffer -load_pins $loads \
        -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
        -buffer_name pins_sram_buf$made -net_name pins_sram_net$made
    set first [lindex [lindex $pins 0] 0]
    set driver [[$first getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $sram_pin_buffer
            || [[$first getNet] getName] eq $net_name} {
        flow_fail "insert_buffer put no $sram_pin_buffer ahead of the SRAM pins of $net_name"
    }
    puts "pins: [[$driver getInst] getName] drives $count SRAM pins of $net_name"
    incr made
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
puts "pins: $made buffers, [dict size $changed] nets routed again"
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_pins.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
global_connect
repair_routed_antennas pins $antenna_drt_rounds

set report [open $stage_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "pins: $violations routing violations"
if {$violations} {
    write_db $stage_dir/${design_top}_violations.odb
    flow_fail "$violations routing violations after the SRAM pin repair, see $stage_dir/route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set repaired_db $stage_dir/${design_top}_repaired.odb
write_db $repaired_db
read_extracted_parasitics repaired $repaired_db
print_corner_slacks pins
set left [print_sram_pin_misses pins-after]

# The repair is dropped where it leaves setup or hold worse
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_after < $setup_before - 0.02 || $hold_after < min($hold_before, 0.0) - 0.005} {
    puts [format "pins: repair dropped, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
        $setup_before $setup_after $hold_before $hold_after]
    file copy -force $::env(INPUT_DB) $stage_dir/$design_top.odb
} else {
    file copy -force $repaired_db $stage_dir/$design_top.odb
}
