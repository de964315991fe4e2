# ============================================================================
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ============================================================================

set settings_file [file join [file dirname [info script]] .. flow settings.tcl]
source $settings_file
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc result {ok text} {
    if {$ok} {
        puts [format "  ok    %s" $text]
    } else {
        puts [format "  MISS  %s" $text]
        incr ::misses
    }
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
puts "Outline and utilization"

set width  [expr {$core_urx - $core_llx}]
set height [expr {$core_ury - $core_lly}]
set ratio  [expr {$height / $width}]
result [expr {$ratio >= 1.55 && $ratio <= 1.65}] \
    [format "core %.2f x %.2f um, height over width %.3f (1.6, long side north-south)" $width $height $ratio]

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
result [expr {$utilization <= 53.0}] \
    [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), at most 53%%" \
        $utilization $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
puts "Macros"

proc boxes_of {macros master_name} {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        lappend found [list [um [$box yMax]] [$inst getName] [$inst getOrient] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    return [lsort -real -decreasing -index 0 $found]
}

set harq [boxes_of $macros $harq_master]
result [expr {[llength $harq] == 6}] "[llength $harq] H-ARQ SRAMs, 6 expected"
set strip_bottom $core_ury
set index 0
foreach entry $harq {
    lassign $entry top name orient x1 y1 x2 y2
    set upper [expr {$index % 2 == 0}]
    result [expr {$orient eq ($upper ? "R0" : "MX")}] \
        "$name orientation $orient, [expr {$upper ? "R0" : "MX"}] expected"
    result [near $x2 $core_urx 0.01] [format "%s east edge %.2f flush with core %.2f" $name $x2 $core_urx]
    if {$index == 0} {
        result [near $y2 $core_ury 0.01] [format "%s north edge %.2f flush with core %.2f" $name $y2 $core_ury]
    } else {
        set gap [expr {$previous_bottom - $y2}]
        set expected [expr {$upper ? 20.0 : 80.0}]
        result [near $gap $expected 0.01] [format "%s gap above %.2f um, %.0f expected" $name $gap $expected]
    }
    set previous_bottom $y1
    set strip_bottom [expr {min($strip_bottom, $y1)}]
    incr index
}
set band [expr {$strip_bottom - $core_lly}]
result [expr {$band >= 500.0}] \
    [format "H-ARQ strip ends %.2f um above the south core edge, at least 500 expected for the bus band" $band]

set window [boxes_of $macros $window_master]
result [expr {[llength $window] == 2}] "[llength $window] window SRAMs, 2 expected"
if {[llength $window] == 2} {
    lassign [lindex $window 0] top upper_name upper_orient upper_x1 upper_y1
    lassign [lindex $window 1] top lower_name lower_orient lower_x1 lower_y1 lower_x2 lower_y2
    result [expr {$upper_orient eq "R0" && $lower_orient eq "MX"}] \
        "$upper_name $upper_orient over $lower_name $lower_orient, R0 over MX expected"
    result [expr {[near $upper_x1 $core_llx 0.01] && [near $lower_x1 $core_llx 0.01]}] \
        "window SRAMs flush with the west core edge"
    set channel [expr {$upper_y1 - $lower_y2}]
    result [near $channel 60.0 0.01] [format "window channel %.2f um, 60 expected" $channel]
    set middle [expr {($upper_y1 + $lower_y2) / 2}]
    set core_middle [expr {($core_lly + $core_ury) / 2}]
    result [near $middle $core_middle 50.0] \
        [format "window channel centre at %.1f um, core middle %.1f um" $middle $core_middle]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
puts "Keep-outs"

set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - int($macro_halo_x * $dbu) + 1}]
    set y1 [expr {[$box yMin] - int($macro_halo_y * $dbu) + 1}]
    set x2 [expr {[$box xMax] + int($macro_halo_x * $dbu) - 1}]
    set y2 [expr {[$box yMax] + int($macro_halo_y * $dbu) - 1}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x2 && $x1 < [$cell_box xMax] && [$cell_box yMin] < $y2 && $y1 < [$cell_box yMax]} {
            lappend intruders "[$cell getName] at [$macro getName]"
        }
    }
}
result [expr {![llength $intruders]}] \
    [format "%d cells inside a macro keep-out of %.1f x %.1f um %s" [llength $intruders] \
        $macro_halo_x $macro_halo_y [lrange $intruders 0 2]]

# Capture flops sit in the channel next to their SRAM output pin
set capture_count 0
set capture_far {}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm || [[$load getMTerm] getName] ne "D"} continue
            set pin [$iterm getBBox]
            set flop [[$load getInst] getBBox]
            set dx [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$flop xMin] + [$flop xMax]) / 2)}]
            set dy [expr {min(abs([$pin yMin] - [$flop yMax]), abs([$pin yMax] - [$flop yMin]))}]
            incr capture_count
            if {[um [expr {$dx + $dy}]] > 30.0} {
                lappend capture_far "[[$load getInst] getName]"
            }
        }
    }
}
result [expr {$capture_count > 0 && ![llength $capture_far]}] \
    "$capture_count SRAM capture flops, [llength $capture_far] more than 30 um from their pin [lrange $capture_far 0 2]"

set unplaced 0
foreach cell $cells {
    if {![$cell isPlaced]} {
        incr unplaced
    }
}
result [expr {$unplaced == 0}] "$unplaced cells unplaced"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
puts "Pins"

set die [$block getDieArea]
proc edge_of {bterm die} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} { return none }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best none
    set nearest ""
    foreach {edge distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $edge
        }
    }
    return $best
}

set pin_sides {
    ant_*           west
    txbus_out_*     west
    txbus_in_*      east
    soft_*          east
    mac_*           north
    ring_*          south
    clk             south
    rst_n           south
    scan_*          south
    test_mode       south
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    incr counted
    set edge [edge_of $bterm $die]
    if {$edge ne $expected} {
        lappend wrong "$name on $edge"
    } elseif {[string match txbus_* $name]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[um [$box yMax]] > $strip_bottom} {
            lappend wrong "$name above the south band"
        }
    }
}
result [expr {![llength $wrong]}] "$counted signal pins, [llength $wrong] off their side [lrange $wrong 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
puts "Layers"

result [expr {$max_signal_layer eq "TopMetal1"}] "flow top routing layer $max_signal_layer, TopMetal1 expected"
set top_layer [$tech findLayer TopMetal2]
set on_top2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq $top_layer} {
                incr on_top2
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape getTechLayer] eq $top_layer} {
                incr on_top2
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top_layer} {
                incr on_top2
            }
        }
    }
}
result [expr {$on_top2 == 0}] "$on_top2 shapes on TopMetal2"

set supply_pin_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend supply_pin_layers "$name:none"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pin_layers "$name:[[$box getTechLayer] getName]"
        }
    }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
result [expr {$supply_pin_layers eq {VDD:TopMetal1 VSS:TopMetal1}}] "supply pins on $supply_pin_layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
puts "Scan"

set scan_masters [dict values $scan_map]
set flops {}
set plain {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {$master_name in $scan_masters} {
        dict set flops [$inst getName] $inst
    } elseif {[regexp {^sg13g2_(s?df|dl)} $master_name]} {
        lappend plain [$inst getName]
    }
}
result [expr {![llength $plain]}] "[dict size $flops] scan flops, [llength $plain] other flops or latches"

# Repair may have buffered a flop output, so the search runs through buffers
proc scan_successor {net flops} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" && [dict exists $flops [$inst getName]]} {
                    return $inst
                }
                if {$pin eq "A" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next_nets $output
                    }
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return 1 }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next_nets $output
                    }
                }
            }
        }
        set nets $next_nets
    }
    return 0
}

proc clock_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

set chained 0
set chain_count 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        result 0 "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set foreign 0
    set expected_clock [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}]
    while {1} {
        set next [scan_successor $net $flops]
        if {$next eq "" || $length > [dict size $flops]} break
        set last $next
        incr length
        if {[clock_port [[$next findITerm CLK] getNet]] ne $expected_clock} {
            incr foreign
        }
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    set closed [expr {$last ne "" && $net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
    set last_name [expr {$last eq "" ? "none" : [$last getName]}]
    result [expr {$closed && $length > 0}] \
        [format "chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\], last %s" $chain $length $chain $chain $last_name]
    result [expr {![string match *meta* $last_name]}] "chain $chain does not end on a synchronizer first stage"
    result [expr {$foreign == 0}] "chain $chain: $foreign flops not clocked from $expected_clock"
    if {$closed} {
        incr chain_count
        incr chained $length
    }
}
result [expr {$chain_count == 8}] "$chain_count of 8 chains closed"
result [expr {$chained == [dict size $flops]}] "$chained of [dict size $flops] scan flops on a chain"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
