# ============================================================================
# place.tcl    Global placement, scan chains, repair, detailed placement
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# ----------------------------------------------------------------------------
# SRAM capture flops
# ----------------------------------------------------------------------------
# Every SRAM output is captured with no logic in between, and a read leaves
# little time for wire. The capture flop of each output is fixed in the two
# channel rows next to its pin before global placement, alternating rows
# because the output pins stand closer than a scan flop is wide.
proc place_capture_flops {macro} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set halo_y [expr {int($::macro_halo_y * $dbu)}]
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]

    if {$pins_up} {
        set first_row [expr {([$box yMax] + $halo_y - [$core yMin] + $row_height - 1) / $row_height}]
        set step 1
    } else {
        set first_row [expr {([$box yMin] - $halo_y - [$core yMin]) / $row_height - 1}]
        set step -1
    }

    set pairs {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        lappend pairs [list $pin_x [[lindex $loads 0] getInst]]
    }

    set placed 0
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair pin_x flop
        set row [expr {$first_row + ($placed % 2) * $step}]
        set width [[$flop getMaster] getWidth]
        set x [expr {$pin_x - $width / 2 - [$core xMin]}]
        set x [expr {[$core xMin] + ($x / $site_width) * $site_width}]
        set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
        set y [expr {[$core yMin] + $row * $row_height}]
        $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr placed
    }
    return $placed
}

set capture_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set count [place_capture_flops $inst]
        lappend capture_flops [$inst getName] $count
    }
}
puts "Capture flops fixed at SRAM pins: $capture_flops"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The resizer leaves nets under case analysis alone, which would leave the
# scan enable with one driver for every flop. The test inputs are freed while
# it runs and held again afterwards, as the functional SDC holds them.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# The legalizer takes every placement blockage as hard, so the partial ones
# over the pin channels, which only thin out global placement, are removed
# before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Later stages may resize and move the capture flops again
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_supply_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} error_text]} {
        flow_fail "power grid of $net: $error_text"
    }
}
check_macros {R0 MX}
check_constrained

write_db $stage_dir/$design_top.odb
write_stage_report place
write_long_paths $stage_dir/long_paths.txt 60
