# ============================================================================
# tie_share.tcl    Shared tie cells after global placement
# ============================================================================

# Synthesis gives every constant pin a tie cell of its own: 2,585 of them in
# run 013 (18,761 um2), mostly on the reset pins of flops without a reset and
# on the SRAMs' unused pins. Ties of one kind within a tile are merged up to
# Liberty's fanout limit, so a kept tie lies at most a tile from its loads.
set tie_tile_um  60.0
set tie_outputs  {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile  [expr {int($tie_tile_um * $dbu)}]
set ties_before 0
set ties_after  0

foreach {tie_master tie_pin} $tie_outputs {
    array unset tiles
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} continue
        incr ties_before
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            incr ties_after
            continue
        }
        lassign [$inst getLocation] x y
        lappend tiles([expr {$x / $tile}],[expr {$y / $tile}]) [list [$inst getName] $inst]
    }

    foreach key [lsort [array names tiles]] {
        set keeper_net ""
        set keeper_loads 0
        foreach entry [lsort -index 0 $tiles($key)] {
            set inst [lindex $entry 1]
            set net  [[$inst findITerm $tie_pin] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lappend loads $iterm
                }
            }
            if {$keeper_net eq "" || $keeper_loads + [llength $loads] > $max_fanout} {
                set keeper_net   $net
                set keeper_loads [llength $loads]
                incr ties_after
                continue
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $keeper_net
            }
            incr keeper_loads [llength $loads]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
puts "place-ties: $ties_before tie cells merged into $ties_after, at most $max_fanout loads within $tie_tile_um um tiles"
