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
# H-ARQ datapath region
# ----------------------------------------------------------------------------
# The combiner's read multiplexers and write bus serve all six SRAMs. Left
# free, they are placed in line with the pins and the buses cross the strip
# upright, where only TopMetal1 is open. A region along the strip's west side
# keeps them beside it, so each bus leaves its channel westward. A gap is left
# between the region and the strip, where the buses turn at the channel
# mouths.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip_x1 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $harq_master} continue
    set box [$inst getBBox]
    if {$strip_x1 eq "" || [$box xMin] < $strip_x1} {
        set strip_x1 [$box xMin]
    }
    lappend strip_y [$box yMin] [$box yMax]
}
set region_x2 [expr {$strip_x1 - int(($macro_halo_x + $harq_region_gap) * $dbu)}]
set region_x1 [expr {$region_x2 - int($harq_region_width * $dbu)}]
set region [odb::dbRegion_create $block harq_datapath]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x1 [tcl::mathfunc::min {*}$strip_y] \
    $region_x2 [tcl::mathfunc::max {*}$strip_y]
set group [odb::dbGroup_create $region harq_datapath]
set members 0
foreach inst [$block getInsts] {
    if {[string match "u_harq.*" [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "H-ARQ datapath region: $members cells, [expr {$harq_region_width}] um wide"

# ----------------------------------------------------------------------------
# Lanes and finger-state file north of the window pair
# ----------------------------------------------------------------------------
# Between the window pair and the H-ARQ region there are only about 200 um at
# mid-height, so the file and the lanes spread north and south of the window
# pair (run 007), and the wires between the halves crossed the window channel
# and overflowed it at global route. They are kept in one block north of the
# pair, from the west edge to the H-ARQ region.
set window_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $window_master} continue
    set box [$inst getBBox]
    if {$window_top eq "" || [$box yMax] > $window_top} {
        set window_top [$box yMax]
    }
}
set core [$block getCoreArea]
set lane_x2 [expr {$region_x1 - int($harq_region_gap * $dbu)}]
set lane_y1 [expr {$window_top + int($macro_halo_y * $dbu)}]
set lane_y2 [expr {$lane_y1 + int($lane_region_height * $dbu)}]
set lane_region [odb::dbRegion_create $block lane_datapath]
$lane_region setRegionType INCLUSIVE
odb::dbBox_create $lane_region [$core xMin] $lane_y1 $lane_x2 $lane_y2
set lane_group [odb::dbGroup_create $lane_region lane_datapath]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_(lane[01]|finger_rf)\.} [$inst getName]]} {
        $lane_group addInst $inst
        incr members
    }
}
puts "Lane datapath region: $members cells, [expr {$lane_region_height}] um high"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The flow's slew limit waits for the last placement iterations. Held during
# the timing-driven ones, it had the resizer buffer every long net of an
# unsettled placement, for over a quarter of an hour on one thread.
set_max_transition 10.0 [current_design]
global_placement -timing_driven -density $place_density
set_max_transition $flow_max_transition [current_design]

# The lane region only steers global placement. Kept, it would bar the clock
# tree's and the repairs' buffers from the region, since they join no group:
# in run 008 the tree's branch points inside it were legalized to its edges,
# up to 760 um away, and its registers came 0.8 ns late.
foreach inst [$lane_group getInsts] {
    $lane_group removeInst $inst
}
odb::dbGroup_destroy $lane_group
odb::dbRegion_destroy $lane_region

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/tie_share.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The resizer leaves nets under case analysis alone, which would leave the
# scan enable with one driver for every flop. The test inputs are freed while
# it runs and held again afterwards, as the functional SDC holds them.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
# Every port that switches gets a buffer of its own (sign-off's electrical
# check); in run 005, 73 ports met a register or a gate directly, among them
# the pass-through inputs, whose hold at the fast corner then hung on the
# port's wire alone. The test inputs are free here, so they are buffered too.
buffer_ports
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
