# ============================================================================
# cts.tcl    Clock trees, early SRAM clock, timing repair
# ============================================================================

set analysis_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/corners.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The SRAM clock pins must arrive ahead of the registers, which the tree
# builder cannot give. They are taken off the clock net while the register
# trees are built and joined to a higher level of the tree afterwards.
set sram_clock_iterms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterms {}
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        $iterm disconnect
        lappend iterms $iterm
    }
    if {![llength $iterms]} {
        flow_fail "macro [$inst getName] has no connected clock pin"
    }
    dict set sram_clock_iterms $inst $iterms
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -sink_clustering_buffer $cts_sink_buffer \
    -macro_clustering_size $cts_gate_cluster_size \
    -macro_clustering_max_diameter $cts_gate_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none

# ----------------------------------------------------------------------------
# Fanout of the trees
# ----------------------------------------------------------------------------
# The tree builder can leave a buffer with more sinks than Liberty's limit of
# 8, which binds clocks as well. The loads of such a net are split by position
# into groups of at most 8, each behind a new buffer.
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc split_wide_clock_nets {limit buffer_cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set split  0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set loads {}
        foreach iterm [input_loads $net] {
            lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
        if {[llength $loads] <= $limit} continue
        set group_count [expr {([llength $loads] + $limit - 1) / $limit}]
        if {$group_count > $limit} {
            flow_fail "clock net [$net getName] has [llength $loads] loads"
        }
        set loads [lsort -integer -index 0 $loads]
        for {set group 0} {$group < $group_count} {incr group} {
            set name [$net getName]_split$group
            set group_net [odb::dbNet_create $block $name]
            $group_net setSigType CLOCK
            set buffer [odb::dbInst_create $block $master ${name}_buf]
            set sum_x 0
            set sum_y 0
            set members [lrange $loads [expr {$group * $limit}] [expr {$group * $limit + $limit - 1}]]
            foreach member $members {
                set iterm [lindex $member 1]
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $group_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $group_net
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
        }
        incr split
    }
    return $split
}

puts "Clock nets split for fanout: [split_wide_clock_nets $max_fanout $cts_root_buffer]"

# Long clock wires are buffered. In run 005 a leaf net of five registers
# spread over 864 um (clknet_8_205_0_clk_regs, on one sg13g2_buf_16) came to
# 234 ps of clock slew at the typical corner, against the 150 ps of the
# specification, and 11 clock pins were over it.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $cts_max_wire_length
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register tree behind the clock gates
# ----------------------------------------------------------------------------
# The tree builder balances the clock gates' clock pins with the registers,
# so each gate and its subtree come on top of the registers' insertion. In
# run 009 the gated registers (4,928 of 13,584) arrived 0.25 to 0.5 ns after
# the ungated mean at the slow corner. The register tree's root buffer is
# fed through a chain of buffers that takes up the mean gated offset.
proc gated_offset {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set ungated {}
    set gated {}
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set behind_gate 0
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set inst [[$net getFirstOutput] getInst]
            set cell [[$inst getMaster] getName]
            if {[string match sg13g2_*lgcp* $cell]} {
                set behind_gate 1
                break
            }
            if {![string match sg13g2_buf_* $cell]} break
            set net [[$inst findITerm A] getNet]
        }
        lappend [expr {$behind_gate ? "gated" : "ungated"}] [sta::time_sta_ui [dict get $corners slow]]
    }
    if {![llength $ungated] || ![llength $gated]} {
        flow_fail "core_clk has no gated or no ungated registers"
    }
    return [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - [tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
}

set root_net [$block findNet clk_regs]
if {$root_net eq "NULL" || [$root_net getFirstOutput] eq "NULL"} {
    flow_fail "the register tree's root net clk_regs is missing"
}
set root_buffer [[$root_net getFirstOutput] getInst]
set offset [gated_offset]
set stages [expr {int(round($offset / $register_delay_stage))}]
puts [format "Gated registers %.3f ns after the ungated ones; %d stages ahead of the register tree" $offset $stages]
set delay_master [[ord::get_db] findMaster $cts_root_buffer]
lassign [$root_buffer getLocation] root_x root_y
set input [$root_buffer findITerm A]
for {set stage 0} {$stage < $stages} {incr stage} {
    set feed [$input getNet]
    set net [odb::dbNet_create $block clk_regs_delay$stage]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master clk_regs_delay_buf$stage]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: gated registers %.3f ns after the ungated ones with the chain" [gated_offset]]

set register_mean [mean_clock_arrival core_clk slow]
puts [format "Register mean arrival of core_clk at the slow corner: %.3f ns" $register_mean]

# ----------------------------------------------------------------------------
# Early SRAM clock
# ----------------------------------------------------------------------------
# Nets of the tree above a register's clock pin, leaf first. A net below a
# clock gate is dropped, because the SRAM clock must run freely.
proc ungated_clock_nets {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        set cell [[$driver_inst getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
            set net [[$driver_inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $cell]} {
            set nets {}
            set net [[$driver_inst findITerm CLK] getNet]
        } else {
            flow_fail "clock net [$net getName] is driven by $cell"
        }
    }
    return $nets
}

# Arrival of a net at its driver, slow corner (ns)
proc net_arrival {net clock} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    return [dict get [clock_arrival_at $name $clock] slow]
}

# The capture flop of the first data output shares the SRAM's place
proc capture_clock_iterm {macro} {
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && [[$load getMTerm] getName] eq "D"} {
                return [[$load getInst] findITerm CLK]
            }
        }
    }
    flow_fail "macro [$macro getName] has no capture flop"
}

# Candidate taps of each SRAM, latest first: ungated tree nets above its
# capture flop with room under the fanout limit, arriving at least the
# wanted lead plus one buffer ahead of the register mean
set target [expr {$register_mean - $sram_clock_early - $sram_clock_buffer_est}]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach {macro iterms} $sram_clock_iterms {
    set candidates {}
    foreach net [ungated_clock_nets [capture_clock_iterm $macro]] {
        if {[llength [input_loads $net]] >= $max_fanout} continue
        set arrival [net_arrival $net core_clk]
        if {$arrival <= $target} {
            lappend candidates [list $net $arrival]
        }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    if {![llength $candidates]} {
        flow_fail "no tree net arrives early enough for [$macro getName]"
    }
    set tap_candidates($macro) $candidates
    set tap_index($macro) 0
    lassign [lindex $candidates 0] best best_arrival

    set name [string map {. _} [$macro getName]]
    set clock_net [odb::dbNet_create $block ${name}_clk]
    $clock_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clk_buf]
    set tap_buffer($macro) $buffer
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $clock_net
    foreach iterm $iterms {
        $iterm connect $clock_net
    }
    set pin_box [[lindex $iterms 0] getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock of %s taps %s at %.3f ns" [$macro getName] [$best getName] $best_arrival]
}
detailed_placement

# The buffer and the wire from the tap to the SRAM's pin take more than the
# one buffer delay allowed for, the more the higher the tap lies in the tree.
# Each SRAM whose clock arrives less than the wanted lead ahead of the
# register mean moves to the next earlier tap, until all have the lead.
for {set pass 1} {$pass <= 6} {incr pass} {
    estimate_parasitics -placement
    set slow_mean [mean_clock_arrival core_clk slow]
    set moved 0
    foreach {macro iterms} $sram_clock_iterms {
        set pin "[$macro getName]/[[[lindex $iterms 0] getMTerm] getName]"
        set early [expr {$slow_mean - [dict get [clock_arrival_at $pin core_clk] slow]}]
        if {$early >= $sram_clock_early} continue
        # The next earlier tap that still has room under the fanout limit
        while 1 {
            set index [incr tap_index($macro)]
            if {$index >= [llength $tap_candidates($macro)]} {
                flow_fail [format "SRAM clock of %s is %.3f ns early at its earliest tap" [$macro getName] $early]
            }
            lassign [lindex $tap_candidates($macro) $index] net arrival
            if {[llength [input_loads $net]] < $max_fanout} break
        }
        set input [$tap_buffer($macro) findITerm A]
        $input disconnect
        $input connect $net
        puts [format "SRAM clock of %s: %.3f ns early, now taps %s at %.3f ns" \
            [$macro getName] $early [$net getName] $arrival]
        set moved 1
    }
    if {!$moved} break
}

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which only exists now
read_sdc_checked $::env(SDC_FILE)
estimate_parasitics -placement

print_clock_tree_figures cts
foreach corner $analysis_corners {
    set mean($corner) [mean_clock_arrival core_clk $corner]
}
foreach {macro iterms} $sram_clock_iterms {
    set pin "[$macro getName]/[[[lindex $iterms 0] getMTerm] getName]"
    set arrival [clock_arrival_at $pin core_clk]
    foreach corner $analysis_corners {
        set early [expr {$mean($corner) - [dict get $arrival $corner]}]
        puts [format "cts: SRAM clock %-28s %-5s %6.3f ns ahead of the register mean" \
            [$macro getName] $corner $early]
        if {$corner eq "slow" && $early < $sram_clock_early_min} {
            flow_fail "SRAM clock of [$macro getName] is only $early ns early"
        }
    }
}
print_corner_slacks cts-tree

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100

# Scan enable is freed so that the shift paths get hold repair as well
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_supply_pins
check_constrained

write_db $stage_dir/$design_top.odb
estimate_parasitics -placement
print_clock_tree_figures cts
print_corner_slacks cts
write_stage_report cts
write_long_paths $stage_dir/long_paths.txt 60
