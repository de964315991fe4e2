# ============================================================================
# plan_figures.tcl    Floorplan channels, port and SRAM pin margins
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set input_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : "build/rld/final/rld_top.odb"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rld_func.sdc"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

proc fail {text} {
    puts "PLAN FIGURES FAIL: $text"
    exit 1
}

if {$corner ni {"" slow fast}} {
    fail "CORNER is $corner, not slow or fast"
}
if {![file exists $input_db]} {
    fail "no database $input_db"
}

# ----------------------------------------------------------------------------
# Margins at one corner
# ----------------------------------------------------------------------------
# Worst slack over the paths through a set of pins, or {} without a path
proc worst_path {direction pins delay} {
    set ends [find_timing_paths $direction $pins -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set path [lindex $ends 0]
    return [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc print_margins {title rows} {
    puts $title
    puts [format "%-12s %6s %-10s %9s %9s" Group Pins Direction Setup Hold]
    foreach {name direction pattern} $rows {
        set pins [expr {$direction in {pin through} ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
        if {![llength $pins]} {
            fail "$name matches nothing"
        }
        set option [dict get {in -from out -to pin -to through -through} $direction]
        set slacks {}
        foreach delay {max min} {
            set path [worst_path $option $pins $delay]
            if {![llength $path]} {
                fail "$name has no $delay path"
            }
            lappend slacks [format %.3f [lindex $path 0]]
            if {$delay eq "max"} {
                set worst_setup $path
            }
        }
        puts [format "%-12s %6d %-10s %9s %9s  %s -> %s" $name [llength $pins] $direction \
            {*}$slacks {*}[lrange $worst_setup 1 2]]
    }
    puts ""
}

# With CORNER set, only that corner's margins are printed. The parasitics are
# read ahead of the constraints, because the port budgets take their
# reference register from the clock arrivals as the SDC is read.
if {$corner ne ""} {
    set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) \
        : "[file rootname $input_db]_final_$corner.spef"}]
    foreach file [list $sdc_file $spef_file] {
        if {![file exists $file]} {
            fail "no file $file"
        }
    }

    read_liberty $stdcell_lib($corner)
    foreach macro $sram_masters {
        read_liberty $sram_lib($macro,$corner)
    }
    read_db $input_db
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    sta::find_timing_cmd 1

    print_margins "Port margins at the $corner corner (ns), $sdc_file with $spef_file" {
        ant_in      in       {ant_data[*] ant_strobe}
        txbus_in    in       {txbus_in_data[*] txbus_in_valid}
        txbus_out   out      {txbus_out_data[*] txbus_out_valid}
        soft_out    out      {soft_data[*] soft_user[*] soft_interlace[*] soft_last soft_valid}
        soft_ready  in       {soft_ready}
        mac_in      in       {mac_res_ready mac_cmd_data[*] mac_cmd_valid}
        mac_out     out      {mac_res_data[*] mac_res_valid mac_cmd_ready}
        ring_in     in       {ring_in_data[*] ring_in_valid}
        ring_out    out      {ring_out_data[*] ring_out_valid}
    }

    # The flat database keeps the wrapper path in the instance name, so the
    # macro is u_harq0.u_sram and not u_harq0/u_sram.
    print_margins "SRAM pin margins at the $corner corner (ns)" {
        harq_din    pin      {u_harq*.u_sram/A_DIN[*]}
        harq_addr   pin      {u_harq*.u_sram/A_ADDR[*]}
        harq_ctrl   pin      {u_harq*.u_sram/A_MEN u_harq*.u_sram/A_WEN u_harq*.u_sram/A_REN}
        harq_read   through  {u_harq*.u_sram/A_DOUT[*]}
        window_din  pin      {u_window*.u_sram/B_DIN[*]}
        window_wctl pin      {u_window*.u_sram/B_ADDR[*] u_window*.u_sram/B_MEN u_window*.u_sram/B_WEN}
        window_rctl pin      {u_window*.u_sram/A_ADDR[*] u_window*.u_sram/A_MEN u_window*.u_sram/A_REN}
        window_read through  {u_window*.u_sram/A_DOUT[*]}
    }

    puts "PLAN FIGURES DONE"
    exit 0
}

# ----------------------------------------------------------------------------
# Macro places
# ----------------------------------------------------------------------------
read_db $input_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set harq_boxes   {}
set window_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} continue
    set box [$inst getBBox]
    set entry [list [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {$master eq $harq_master} {
        lappend harq_boxes $entry
    } else {
        lappend window_boxes $entry
    }
}
if {[llength $harq_boxes] != 6 || [llength $window_boxes] != 2} {
    fail "[llength $harq_boxes] H-ARQ and [llength $window_boxes] window SRAMs, 6 and 2 expected"
}
set harq_boxes   [lsort -real -decreasing -index 5 $harq_boxes]
set window_boxes [lsort -real -decreasing -index 5 $window_boxes]

puts "Macros of $input_db"
puts [format "%-18s %-6s %10s %10s %10s %10s" Instance Orient "x1 (um)" "y1 (um)" "x2 (um)" "y2 (um)"]
foreach entry [concat $harq_boxes $window_boxes] {
    puts [format "%-18s %-6s %10.2f %10.2f %10.2f %10.2f" {*}$entry]
}
puts ""

# ----------------------------------------------------------------------------
# Channels and free areas
# ----------------------------------------------------------------------------
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set strip_x1  [tcl::mathfunc::min {*}[lmap entry $harq_boxes {lindex $entry 2}]]
set strip_y1  [tcl::mathfunc::min {*}[lmap entry $harq_boxes {lindex $entry 3}]]
set window_x2 [tcl::mathfunc::max {*}[lmap entry $window_boxes {lindex $entry 4}]]
lassign [lindex $window_boxes 0] - - - upper_y1 - upper_y2
lassign [lindex $window_boxes 1] - - - lower_y1 - lower_y2

set areas {}
foreach {upper lower} {0 1 2 3 4 5} {
    lassign [lindex $harq_boxes $upper] upper_name - x1 y2 x2
    lassign [lindex $harq_boxes $lower] lower_name - - - - y1
    lappend areas [list "H-ARQ channel $upper-$lower" $x1 $y1 $x2 $y2]
}
lappend areas [list "Window channel"        $core_x1   $lower_y2 $window_x2 $upper_y1]
lappend areas [list "South band"            $core_x1   $core_y1  $core_x2   $strip_y1]
lappend areas [list "Column"                $window_x2 $strip_y1 $strip_x1  $core_y2]
lappend areas [list "West, above windows"   $core_x1   $upper_y2 $window_x2 $core_y2]
lappend areas [list "West, below windows"   $core_x1   $strip_y1 $window_x2 $lower_y1]

# Fill and decap cells are left out, as in the utilization
set cells {}
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set box  [$inst getBBox]
    set x    [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y    [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    lappend cells [list $x $y $area]
    if {[regexp {^(u_[a-z0-9_]+)\.} [string map {\\ {}} [$inst getName]] -> unit]} {
        dict lappend units $unit [list $x $y]
    }
}

puts "Cell area by floorplan area, cell centres"
puts [format "%-22s %9s %9s %9s %9s %10s %7s %10s %8s" Area "x1 (um)" "y1 (um)" "x2 (um)" "y2 (um)" \
    "Area (um2)" Cells "Cells (um2)" Density]
foreach entry $areas {
    lassign $entry name x1 y1 x2 y2
    set count 0
    set used  0.0
    foreach cell $cells {
        lassign $cell x y area
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            incr count
            set used [expr {$used + $area}]
        }
    }
    set total [expr {($x2 - $x1) * ($y2 - $y1)}]
    puts [format "%-22s %9.2f %9.2f %9.2f %9.2f %10.0f %7d %10.0f %7.1f%%" \
        $name $x1 $y1 $x2 $y2 $total $count $used [expr {100.0 * $used / $total}]]
}
puts ""

# Cells whose names keep their unit, 10th to 90th percentile of the centres
puts "Unit spread, 10th to 90th percentile"
puts [format "%-16s %7s %20s %20s" Unit Cells "x (um)" "y (um)"]
foreach unit [lsort [dict keys $units]] {
    set places [dict get $units $unit]
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    puts [format "%-16s %7d %9.0f to %6.0f %9.0f to %6.0f" $unit [llength $places] \
        [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9]]
}
puts ""

puts "PLAN FIGURES DONE"
