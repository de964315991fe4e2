# ============================================================================
# scan.tcl    Swap every flop for its scan twin
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The swap runs on the unplaced netlist, so that placement and the stage
# reports already see the larger scan flops.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_map [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name   [$inst getName]
    set master [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

# ----------------------------------------------------------------------------
# Every flop must now be a scan flop
# ----------------------------------------------------------------------------
set scan_masters [dict values $scan_map]
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl)} $master_name] && $master_name ni $scan_masters} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    flow_fail "[llength $plain] flops or latches have no scan twin, first [lrange $plain 0 4]"
}

write_db $stage_dir/$design_top.odb
write_stage_report scan
