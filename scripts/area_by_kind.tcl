# ============================================================================
# area_by_kind.tcl    Standard-cell area of a database by kind
# ============================================================================

set input_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : "build/rld/final/rld_top.odb"}]
if {![file exists $input_db]} {
    puts "AREA BY KIND FAIL: no database $input_db"
    exit 1
}
read_db $input_db
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Buffers and inverters on a clock net belong to the tree. The others are
# told apart by the name that the tool that added them gave, and names the
# script does not know count as logic buffers.
proc buffer_kind {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return clock_tree
        }
    }
    set name [$inst getName]
    foreach {pattern kind} {
        {^clkbuf_}              clock_tree
        {^clkload}              clock_tree
        {^cts_}                 clock_tree
        {^clk_buffer}           clock_tree
        {^hold}                 hold
        {^input[0-9]}           port
        {^output[0-9]}          port
        {^place[0-9]}           placement_repair
        {^rebuffer}             timing
        {^split}                timing
        {^sizing}               timing
        {^wire[0-9]}            electrical
        {^max_cap}              electrical
        {^max_length}           electrical
        {^load_slew}            electrical
        {^fanout}               electrical
        {^pins_sram_buf}        sram_pin
        {^scan_out_buffer}      scan
        {_clk_buf$}             clock_tree
        {^clk_regs_delay_buf}   clock_tree
        {^eco[0-9]+_clock_sink} clock_tree
    } {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return logic_buffer
}

proc cell_kind {inst master_name} {
    switch -regexp -- $master_name {
        {^sg13g2_(fill|decap)_}          { return fill }
        {^sg13g2_antenna}                { return antenna }
        {^sg13g2_tie}                    { return tie }
        {^sg13g2_(s?dfr|s?df|dfrbp|sdf)} { return flop }
        {^sg13g2_dll}                    { return latch }
        {^sg13g2_(s?lgcp)}               { return clock_gate }
        {^sg13g2_(buf|inv|dlygate)}      { return "buffer:[buffer_kind $inst]" }
        default                          { return logic }
    }
}

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------
set total 0.0
set macro_area 0.0
array set count {}
array set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    set kind [cell_kind $inst [$master getName]]
    if {![info exists count($kind)]} {
        set count($kind) 0
        set area($kind) 0.0
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
    if {$kind ne "fill"} {
        set total [expr {$total + $cell_area}]
    }
}
if {$total <= 0.0} {
    puts "AREA BY KIND FAIL: no standard cells in $input_db"
    exit 1
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "%-26s %8s %12s %7s" Kind Cells "Area (um2)" Share]
foreach kind [lsort [array names count]] {
    set share [expr {$kind eq "fill" ? "" : [format %.2f%% [expr {100.0 * $area($kind) / $total}]]}]
    puts [format "%-26s %8d %12.0f %7s" $kind $count($kind) $area($kind) $share]
}
puts [format "%-26s %8s %12.0f" "cells without fill" "" $total]
puts [format "%-26s %8s %12.0f" "macros" "" $macro_area]
puts [format "utilization %.2f%% of a %.0f um2 core" \
    [expr {100.0 * ($total + $macro_area) / $core_area}] $core_area]
