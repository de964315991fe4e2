# ============================================================================
# eco.tcl    Timing ECO on the routed database
# ============================================================================
# Reads the detailed-routed database, extracts it, and times it at both
# corners with the wire capacitance raised at the slow corner and lowered at
# the fast one (the spread of the kit's extraction rules that the corners of
# the Reverse-Link Demodulator Specification, section 13, name). Where setup
# or hold misses, or a net breaks a slew or capacitance limit, the
# resizer repairs it, only the new and resized cells are
# legalized, the nets whose pins changed are routed again, and the database
# is extracted and timed once more. Where nothing misses, the database is
# written unchanged.

set ::clock_tree_built 1
set analysis_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/antenna.tcl

set_propagated_clock [all_clocks]

# ECO settings. The setup margin covers what a round's rerouting takes from
# the paths that it touched: in run 015's first clean-checkout round the
# worst endpoint (u_harq.stream_qpsk to u_harq3.u_sram/A_WEN) read +0.064 ns
# before the round, which found no setup violation on its estimates, and
# -0.075 ns once the 881 changed nets were routed and extracted (0.139 ns).
# The margin is the release's setup aim (+0.30 ns at the slow corner,
# flow and sign-off) plus that loss. At 0.15 a build of d771f71 ended at
# +0.252 ns: its worst path (u_harq.combine_ram[2] to combine_data[24])
# runs through a sg13g2_buf_2 and eight sg13g2_buf_1 in series from placement
# (3.99 ns of its 7.95 ns data path), which repair_timing left alone as it
# met 0.15.
set eco_hold_margin   $hold_margin
set eco_setup_margin  0.45

# One round a session. In run 005 a second round in the first round's
# session stopped inside repair_timing -setup with GRT-0703 (no routed
# segment reaches a pin position); run 009's second round, in a session of
# its own on the first round's database, repaired and routed cleanly. The
# Makefile runs the sessions, ECO_ROUND numbering them.
set eco_max_rounds    1
set eco_round  [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$stage_dir/$design_top.odb"}]

set block [ord::get_db_block]

# Clock slew at register clock pins. Sign-off limits it to 150 ps at the
# typical corner, which the flow does not load; in run 011's sign-off run the
# slow corner's clock-pin slews were 1.21 to 1.28 times the typical ones, so
# 150 ps at the slow corner keeps about a fifth in hand. Run 011 missed at one
# pin (241.74 ps typical, 292.91 ps slow): a register hung directly on a
# 400 um branch net of the tree, which the resizer does not repair because
# clock nets are not its to buffer.
set eco_clock_sink_max_slew 0.150
set eco_clock_sizes         {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Register clock pins over that slew, SRAM clock pins apart (their lead
# is set at the tree and they are reported, not rebuffered), by net
proc clock_sink_slew_misses {} {
    global eco_clock_sink_max_slew
    set misses {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            flow_fail "no slew at clock pin [get_full_name $pin]: '$slew'"
        }
        if {$slew <= $eco_clock_sink_max_slew} continue
        set iterm [sta::sta_to_db_pin $pin]
        set macro [[[$iterm getInst] getMaster] isBlock]
        dict lappend misses [list [[$iterm getNet] getName] $macro] [list $iterm $slew $pin]
    }
    return $misses
}

proc print_clock_sink_slews {stage} {
    global eco_clock_sink_max_slew
    set count 0
    dict for {key pins} [clock_sink_slew_misses] {
        lassign $key net macro
        foreach entry $pins {
            lassign $entry iterm slew
            incr count
            puts [format "%s: clock pin %s on %s at %.3f ns%s" $stage \
                [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $net $slew \
                [expr {$macro ? " (SRAM, not rebuffered)" : ""}]]
        }
    }
    puts [format "%s: %d clock pins over %.3f ns at the slow corner" $stage $count $eco_clock_sink_max_slew]
    return $count
}

# A leaf net with register clock pins over the limit is mended at its own
# depth: a leaf buffer takes the next size. A cell below the leaf driver
# would add a stage (release 1.2: three pass-through flops behind such a
# buffer came 0.29 ns after the register mean and set the spread). A clock
# gate has one size, so its net is reported and left. Copies of the leaf
# driver on a net of the same depth stopped this stage with EST-0104
# (inconsistent parasitics state) in repair_design, whose extracted nets
# had lost and gained pins (run 019). The gates' nets left over the limit
# are within sign-off's: on run 019's routed database before the ECO, with
# 1,273 clock pins over 0.150 ns at the slow corner, no register clock pin
# read more than 0.120 ns at the typical corner, where sign-off allows 150 ps.
proc repair_clock_sinks {} {
    global eco_clock_sizes
    set block [ord::get_db_block]
    set resized 0
    set left 0
    dict for {key pins} [clock_sink_slew_misses] {
        lassign $key net_name macro
        if {$macro} continue
        set net [$block findNet $net_name]
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set size [lsearch -exact $eco_clock_sizes $master]
        if {$size >= 0 && $size < [llength $eco_clock_sizes] - 1} {
            set bigger [lindex $eco_clock_sizes [expr {$size + 1}]]
            $driver swapMaster [[ord::get_db] findMaster $bigger]
            puts "eco: [$driver getName] resized from $master to $bigger for [llength $pins] clock pins of $net_name"
            incr resized
            continue
        }
        puts "eco: $net_name left over the clock slew, its driver has no larger size"
        incr left
    }
    puts "eco: clock pins mended at the leaf, $resized drivers resized, $left nets left"
    return $resized
}

# Sum of the negative slack of setup and hold over every corner (ns)
proc eco_total_negative_slack {} {
    set total 0.0
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        set total [expr {$total + [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            + [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]}]
    }
    return $total
}

set ::eco_electrical 0
proc eco_misses {} {
    global eco_hold_margin eco_setup_margin
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    # sta::max_fanout_violation_count crashes in this OpenROAD (signal 11 in
    # CheckFanouts), so fanout is left to repair_design
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: electrical violations $electrical"
    set ::eco_electrical $electrical
    set clock_pins [print_clock_sink_slews eco]
    return [expr {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $electrical > 0 || $clock_pins > 0}]
}

# The extraction last read, by its tag; each corner's scaled copy is read
# again over the placement estimates at the start of a round
proc read_corner_spefs {tag} {
    global stage_dir design_top extraction_cap_scale
    foreach {corner scale} $extraction_cap_scale {
        read_spef -corner $corner $stage_dir/${design_top}_${tag}_$corner.spef
    }
}

# The routed database is extracted once; a later round reads the
# extraction that the round before it made of its own result
if {$eco_round == 1} {
    set spef_tag routed
    read_extracted_parasitics $spef_tag $::env(INPUT_DB)
} else {
    set spef_tag round[expr {$eco_round - 1}]
    foreach {corner scale} $extraction_cap_scale {
        if {![file exists $stage_dir/${design_top}_${spef_tag}_$corner.spef]} {
            flow_fail "no extraction of round [expr {$eco_round - 1}] at the $corner corner in $stage_dir"
        }
    }
    read_corner_spefs $spef_tag
}
print_corner_slacks eco-routed
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns_before   [eco_total_negative_slack]

# How far the routed design moved from global route on its worst nets
set grt_nets [file join [file dirname [file dirname $::env(INPUT_DB)]] grt worst_nets.txt]
compare_worst_net_caps eco-routed $grt_nets

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Cells present before a round and unchanged by it stay where they are: they
# are locked around the legalizer and set back to placed after it.
proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $cells
}

# Nets on any pin of a cell that is new, resized or moved
proc eco_changed_nets {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

set round 0
while {[eco_misses] && $round < $eco_max_rounds} {
    incr round
    set electrical_before $::eco_electrical
    puts "eco: round $eco_round"
    remove_fillers
    set before [eco_snapshot]
    global_route -start_incremental

    # The resizer estimates the nets that it changes from placement, so that
    # its buffering does not look for global routes that a routed database
    # lacks (RSZ-0074); every other net keeps its extracted parasitics. The
    # long routed nets that break slew and capacitance limits are buffered
    # first.
    estimate_parasitics -placement
    read_corner_spefs $spef_tag
    print_corner_slacks eco-reread
    repair_design
    repair_clock_sinks
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    unset_dont_use $hold_cells
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $eco_hold_margin
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use $hold_cells

    # Legalize only what the repair added or resized
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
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

    set changed [eco_changed_nets $before]
    puts "eco: round $eco_round routes [llength $changed] nets again"
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt
    detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
    global_connect
    # Rerouted nets can break the antenna rule again
    repair_routed_antennas eco$eco_round $antenna_drt_rounds

    set round_db $stage_dir/${design_top}_round$eco_round.odb
    write_db $round_db
    set spef_tag round$eco_round
    read_extracted_parasitics $spef_tag $round_db
    print_corner_slacks eco-repair
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set violations 0
if {$round && [file exists $stage_dir/route_drc.rpt]} {
    set report [open $stage_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "eco: $round rounds, $violations routing violations"
print_corner_slacks eco
print_clock_tree_figures eco
write_long_paths $stage_dir/long_paths.txt 60
if {$violations} {
    write_db $stage_dir/${design_top}_violations.odb
    flow_fail "$violations routing violations after the ECO, see $stage_dir/route_drc.rpt"
}

# A round that leaves more negative slack, setup and hold over both corners
# together, or more electrical violations than it found is dropped, and its
# input stands as the result. The total decides rather than each worst
# slack, so that a round which mends many hold endpoints at the cost of one
# setup endpoint stands and the next round repairs that endpoint (run 015's
# first round: hold -0.056 ns and -0.198 ns in all, 779 electrical
# violations, to setup -0.075 ns on one endpoint and 113).
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns_after   [eco_total_negative_slack]
if {$round} {
    set electrical_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "eco: round %d negative slack %.3f to %.3f ns, electrical violations %d to %d" \
        $eco_round $tns_before $tns_after $electrical_before $electrical_after]
}
if {$round && ($tns_after < $tns_before - 0.005 || $electrical_after > $electrical_before)} {
    puts [format "eco: round %d dropped, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
        $eco_round $setup_before $setup_after $hold_before $hold_after]
    file copy -force $::env(INPUT_DB) $eco_output
    puts "eco: result is the input of round $eco_round"
} else {
    write_db $eco_output
}
