# ============================================================================
# corners.tcl    Clock and slack figures at each corner
# ============================================================================

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Mid arrival of the rising clock edge at one pin, by corner (ns)
proc clock_arrival_at {pin_name clock} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times $clock]} {
        return {}
    }
    return [dict map {corner time} [dict get $times $clock] {sta::time_sta_ui $time}]
}

# Register arrivals of every clock: corner, count, earliest, mean, latest
proc clock_tree_figures {} {
    set figures {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lassign [::clock_arrival::measure $name] name pins means
        set spread {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend spread $corner $time
            }
        }
        dict for {corner times} $spread {
            lappend figures [list $name $corner [llength $times] \
                [tcl::mathfunc::min {*}$times] [dict get $means $corner] \
                [tcl::mathfunc::max {*}$times]]
        }
    }
    return $figures
}

proc print_clock_tree_figures {stage} {
    puts [format "%-10s %-8s %8s %10s %10s %10s %10s" \
        Clock Corner Sinks "Min (ns)" "Mean (ns)" "Max (ns)" "Skew (ns)"]
    foreach row [clock_tree_figures] {
        lassign $row clock corner count early mean late
        puts [format "%s: %-10s %-8s %8d %10.3f %10.3f %10.3f %10.3f" $stage \
            $clock $corner $count [sta::time_sta_ui $early] [sta::time_sta_ui $mean] \
            [sta::time_sta_ui $late] [sta::time_sta_ui [expr {$late - $early}]]]
    }
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
proc print_corner_slacks {stage} {
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        puts [format "%s: corner %-5s setup WNS %7.3f ns, TNS %9.3f ns, hold WNS %7.3f ns, TNS %9.3f ns" \
            $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}
