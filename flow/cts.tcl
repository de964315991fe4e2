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
# core_clk network
# ----------------------------------------------------------------------------
# Built by clock_tree.tcl: gated and ungated registers at the same depth, no
# tree builder. ring_clk, whose registers sit together in the ring node, is
# left to the tree builder.
source $::env(FLOW_DIR)/clock_tree.tcl
set sram_pins {}
foreach {macro iterms} $sram_clock_iterms {
    lappend sram_pins {*}$iterms
}
set core_tree [designed_core_tree $sram_pins]

set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis \
    -clk_nets [$ring_net getName] \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -sink_clustering_buffer $cts_sink_buffer \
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
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Enables of the cloned gates
# ----------------------------------------------------------------------------
# Each clone reads its gate's enable and test enable, so those nets gain
# loads beyond the fanout limit. The test inputs are freed while the resizer
# buffers them, as in placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# Gated against ungated registers, which the tree puts at the same depth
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
puts [format "cts: gated registers %.3f ns after the ungated ones at the slow corner" [gated_offset]]

# ----------------------------------------------------------------------------
# Early SRAM clock
# ----------------------------------------------------------------------------
# The SRAM branches run from the root, the registers' trunk further. The
# specification (section 11.2) wants the SRAM clock pins sram_clock_early
# ahead of the register mean at the slow corner, and no earlier than needed:
# the lead is taken from the paths into the SRAM inputs. The register trunk
# gets one buffer more while an SRAM group is short of the lead, then each
# group more than sram_clock_tolerance over it gets one buffer more on its
# branch.
proc sram_branch_leads {branches} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival core_clk slow]
    set leads {}
    dict for {index branch} $branches {
        set lead {}
        foreach iterm [lindex $branch 3] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set early [expr {$mean - [dict get [clock_arrival_at $pin core_clk] slow]}]
            if {$lead eq "" || $early < $lead} {
                set lead $early
            }
        }
        dict set leads $index $lead
    }
    return [list $mean $leads]
}

set branches [dict get $core_tree sram]
set trunk_net [dict get $core_tree trunk]
if {$trunk_net eq [dict get $core_tree root]} {
    flow_fail "the register trunk has no repeater to delay"
}
set pads 0
for {set pass 1} {$pass <= 40} {incr pass} {
    lassign [sram_branch_leads $branches] pass_mean leads
    set shortest [tcl::mathfunc::min {*}[dict values $leads]]
    puts [format "cts: pass %d, register mean %.3f ns, SRAM leads %s" $pass $pass_mean \
        [join [lmap {index lead} $leads {format %.3f $lead}] " "]]
    if {$shortest < $sram_clock_early} {
        tree_pad $trunk_net $sram_trunk_pad clktrunk_pad$pads
        incr pads
        continue
    }
    set changed 0
    dict for {index lead} $leads {
        if {$lead > $sram_clock_early + $sram_clock_tolerance} {
            tree_pad [lindex [dict get $branches $index] 0] $sram_branch_pad clksram_${index}_pad$pads
            incr pads
            set changed 1
        }
    }
    if {!$changed} break
}
if {$pass > 40} {
    flow_fail "the SRAM leads did not settle in 40 passes"
}
detailed_placement
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk slow]
puts [format "Register mean arrival of core_clk at the slow corner: %.3f ns" $register_mean]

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
# No optimize_mirroring: two builds of the same commit on one machine gave
# the same placed database and then a different tree database, where the
# only difference was the orientation of a few cells after the tree stage's
# optimize_mirroring (38,572 against 38,573 cells mirrored, from the same
# HPWL before it), and every later stage parted from there.
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_supply_pins
check_constrained
check_net_names

write_db $stage_dir/$design_top.odb
estimate_parasitics -placement
print_clock_tree_figures cts
print_corner_slacks cts
write_stage_report cts
write_long_paths $stage_dir/long_paths.txt 60
