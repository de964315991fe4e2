# ============================================================================
# scan_stitch.tcl    Eight scan chains ordered by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# Follow the clock net back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set scan_masters [dict values $scan_map]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch -- $port {
        clk      { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default  { flow_fail "scan flop [$inst getName] has no clock from a port" }
    }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A first stage is followed in its chain by its own second stage, so no chain
# ends on a first stage and the first stage feeds nothing but the second.
proc flop_on_d {net scan_masters} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] getName] in $scan_masters} {
            return $inst
        }
    }
    return ""
}

set follower {}
foreach inst [concat $core_flops $ring_flops] {
    if {![string match *meta* [$inst getName]]} continue
    set second [flop_on_d [[$inst findITerm Q] getNet] $scan_masters]
    if {$second eq ""} {
        flow_fail "synchronizer first stage [$inst getName] drives no flop"
    }
    dict set follower [$inst getName] $second
}
set followers [lmap inst [dict values $follower] {$inst getName}]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# A chain runs north along the west half of its share and back south along
# the east half, so it starts and ends near its pins on the south edge.
proc flop_x {inst} { return [lindex [$inst getLocation] 0] }
proc flop_y {inst} { return [lindex [$inst getLocation] 1] }

proc snake {insts band upward} {
    set keyed {}
    foreach inst $insts {
        set row [expr {[flop_y $inst] / $band}]
        set x [flop_x $inst]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer $order -index 0 $sorted]
    return [lmap entry $sorted {lindex $entry 2}]
}

proc chain_order {insts band} {
    set by_x [lsort -integer -index 0 [lmap inst $insts {list [flop_x $inst] $inst}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
    return [concat [snake $west $band 1] [snake $east $band 0]]
}

proc expand_pairs {order follower followers} {
    set chain {}
    foreach inst $order {
        set name [$inst getName]
        if {$name in $followers} continue
        lappend chain $inst
        if {[dict exists $follower $name]} {
            lappend chain [dict get $follower $name]
        }
    }
    return $chain
}

set dbu  [$block getDbUnitsPerMicron]
set band [expr {20 * $dbu}]

proc leaders_of {flops followers} {
    set leaders {}
    foreach inst $flops {
        if {[$inst getName] ni $followers} {
            lappend leaders $inst
        }
    }
    return $leaders
}

set leaders [leaders_of $core_flops $followers]
set by_x [lsort -integer -index 0 [lmap inst $leaders {list [flop_x $inst] $inst}]]
set share [expr {double([llength $by_x]) / $scan_core_chains}]

set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {int(round($chain * $share))}]
    set last  [expr {int(round(($chain + 1) * $share)) - 1}]
    set group [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
    dict set chains $chain [expand_pairs [chain_order $group $band] $follower $followers]
}
set ring_leaders [leaders_of $ring_flops $followers]
dict set chains $scan_ring_chain [expand_pairs [chain_order $ring_leaders $band] $follower $followers]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster sg13g2_buf_2]
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report [format "%-6s %8s  %-40s %s" Chain Flops "First flop" "Last flop"]

dict for {chain flops} $chains {
    if {![llength $flops]} {
        flow_fail "scan chain $chain has no flops"
    }
    if {[string match *meta* [[lindex $flops end] getName]]} {
        flow_fail "scan chain $chain ends on [[lindex $flops end] getName]"
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The output port gets its own buffer, so that no functional net carries a port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
            odb::dbNet_destroy $old_net
        }
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED

    puts $report [format "%-6d %8d  %-40s %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "Stitched [dict size $chains] scan chains"
