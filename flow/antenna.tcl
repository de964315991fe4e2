# ============================================================================
# antenna.tcl    Antenna repair on the detailed-routed database
# ============================================================================
# The diodes placed at global route judge the guides. The detailed router's
# wires differ from them, and in run 005 the routed design broke the antenna
# rule on 106 nets (ratio up to 541 against 200) where the guides had left 2.
# So each routed database is checked on its wires; where a net breaks the
# rule, diodes are added on it and the router routes the changed nets again,
# for at most the given number of rounds. The count left is returned.

proc repair_routed_antennas {tag rounds} {
    global stage_dir antenna_cell antenna_margin drt_end_iteration
    set left [check_antennas -report_file $stage_dir/antenna_${tag}_0.rpt]
    puts "$tag: $left nets break the antenna rule after routing"
    for {set round 1} {$left > 0 && $round <= $rounds} {incr round} {
        repair_antennas $antenna_cell -diode_only -ratio_margin $antenna_margin
        global_connect
        detailed_route \
            -output_drc $stage_dir/route_drc.rpt \
            -droute_end_iter $drt_end_iteration \
            -verbose 1
        set left [check_antennas -report_file $stage_dir/antenna_${tag}_$round.rpt]
        puts "$tag: antenna round $round leaves $left nets"
    }
    return $left
}
