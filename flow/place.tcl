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
# Pass-through stages at their pins
# ----------------------------------------------------------------------------
# The specification (section 15.3) puts the east stage at the east input
# pins and the west stage at the west output pins. Left free, the placer put
# both beside the east pins (run 012 to run 015), and each output ran about
# 1.6 mm to its pin. The stages are found by query: the east stage's
# registers load the input ports' nets, the west stage's registers drive the
# output ports' nets, and each stage's clock gate drives its registers' clock.
# A fence region along the edge of each stage's pins holds its registers and
# gate, for the whole flow; the 128-bit bus between them crosses the south
# band in one cycle. The registers are set in rows inside the fence in the
# order of their pins, the gate at their centre, and held (FIRM) through
# global placement, which places the rest around them. The fence itself is
# made after global placement, which takes the area of every fixed cell of
# the design from each region's free area (GPL-0017: 204,084 um2 for each
# region) and diverged on a fence this small (GPL-0305); the legalizer
# keeps the stages in it from then on. Set in after global placement (run
# 016's first trial), the stages pushed the cells that stood there out
# beside the fences: 40 um tiles there were 96 to 100% full, and detailed
# routing stalled at about 2,800 violations, most of them Metal2 shorts.

# The register that a port's net reaches, through the buffers that timing-
# driven global placement may have put on it
proc port_register {bterm way} {
    set nets [list [$bterm getNet]]
    if {[lindex $nets 0] eq "NULL"} {
        flow_fail "port [$bterm getName] has no net"
    }
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$way eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            if {[string match sg13g2_buf_* [$master getName]]} {
                set next [$inst findITerm [expr {$way eq "in" ? "X" : "A"}]]
                lappend nets [$next getNet]
            } elseif {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
                lappend found $inst
            }
        }
    }
    if {[llength $found] != 1} {
        flow_fail "port [$bterm getName] meets [llength $found] registers, not one"
    }
    return [lindex $found 0]
}

proc stage_gate {registers} {
    set gates {}
    foreach register $registers {
        set driver [[[$register findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        dict set gates [[$driver getInst] getName] [$driver getInst]
    }
    if {![dict size $gates]} {
        flow_fail "no register of the pass-through stage is behind a clock gate"
    }
    return [dict values $gates]
}

proc fence_stage {name patterns way side depth_um margin_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set registers {}
    set pin_y {}
    foreach bterm [$block getBTerms] {
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set match 1
            }
        }
        if {!$match} continue
        lappend registers [port_register $bterm $way]
        lassign [$bterm getFirstPinLocation] ok x y
        lappend pin_y $y
    }
    set members [concat $registers [stage_gate $registers]]
    set y1 [expr {max([$core yMin], [tcl::mathfunc::min {*}$pin_y] - int($margin_um * $dbu))}]
    set y2 [expr {min([$core yMax], [tcl::mathfunc::max {*}$pin_y] + int($margin_um * $dbu))}]
    if {$side eq "east"} {
        set x2 [$core xMax]
        set x1 [expr {$x2 - int($depth_um * $dbu)}]
    } else {
        set x1 [$core xMin]
        set x2 [expr {$x1 + int($depth_um * $dbu)}]
    }
    # Registers in the order of their pins, then the gate, in slots on the
    # site grid, in whole rows centred on the fence's middle, and in columns
    # from the pin edge inward. The rows cover the pins' span and a row
    # beyond each end (for the gate and a last part-row), so that each
    # register sits about level with its pin, with as few columns as that
    # needs: run 016's second trial filled the fence's whole depth (four
    # columns, starting at the fence's inner edge on the east side) in rows
    # packed about the middle, and its farthest flops stood 102.69 and
    # 106.77 um from their pins. Cells held FIRM are not moved by the
    # legalizer, so each slot is legal as set: on a site, in a row, in the
    # row's orientation.
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set ordered {}
    foreach register $registers y $pin_y {
        lappend ordered [list $y $register]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set cells [concat [lmap pair $ordered {lindex $pair 1}] [lrange $members [llength $registers] end]]
    set widest 0
    foreach inst $cells {
        set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
    }
    set pitch [expr {(($widest + $site_width - 1) / $site_width + 2) * $site_width}]
    set first_x [expr {[$core xMin] + (($x1 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set fit_per_row [expr {max(1, ($x2 - $first_x) / $pitch)}]
    set pin_rows [expr {max(1, ([tcl::mathfunc::max {*}$pin_y] - [tcl::mathfunc::min {*}$pin_y]) / $row_height + 3)}]
    set per_row [expr {min($fit_per_row, ([llength $cells] + $pin_rows - 1) / $pin_rows)}]
    if {$side eq "east"} {
        # Columns end at the fence's east edge, the pins' side
        set first_x [expr {[$core xMin] + (($x2 - $per_row * $pitch - [$core xMin]) / $site_width) * $site_width}]
    }
    set rows_used [expr {([llength $cells] + $per_row - 1) / $per_row}]
    set first_row [expr {max(($y1 - [$core yMin] + $row_height - 1) / $row_height, \
        (($y1 + $y2) / 2 - [$core yMin]) / $row_height - $rows_used / 2)}]
    set slot 0
    foreach inst $cells {
        set row [expr {$first_row + $slot / $per_row}]
        # Orientation first: setLocation places the cell's box, which
        # setOrient would move afterwards
        $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setLocation [expr {$first_x + ($slot % $per_row) * $pitch}] [expr {[$core yMin] + $row * $row_height}]
        $inst setPlacementStatus FIRM
        incr slot
    }
    if {[$core yMin] + ($first_row + $rows_used) * $row_height > $y2} {
        flow_fail "the $side pass-through stage does not fit its fence"
    }

    # The rest of the fence's depth, beside the rows, is kept free through
    # placement for the tree's copies of the stage's clock gate, which join
    # the fence's group (clock_tree.tcl).
    set rows_y1 [expr {[$core yMin] + $first_row * $row_height}]
    set rows_y2 [expr {$rows_y1 + $rows_used * $row_height}]
    if {$side eq "east"} {
        set strip [list $x1 $rows_y1 $first_x $rows_y2]
    } else {
        set strip [list [expr {$first_x + $per_row * $pitch}] $rows_y1 $x2 $rows_y2]
    }
    if {[lindex $strip 2] - [lindex $strip 0] < [[[ord::get_db] findMaster sg13g2_slgcp_1] getWidth]} {
        flow_fail "the $side pass-through fence leaves no room for clock gate copies"
    }
    set before [$block getBlockages]
    create_blockage -region [lmap value $strip {expr {double($value) / $dbu}}]
    foreach blockage [$block getBlockages] {
        if {$blockage ni $before} {
            lappend ::gate_strips $blockage
        }
    }

    set area 0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "Pass-through %s stage: %d registers and %d gate(s), %.0f um2 in a fence of %.1f x %.1f um, %d columns from x %.2f um, %d rows from y %.2f um" \
        $side [llength $registers] [expr {[llength $members] - [llength $registers]}] $area \
        [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] \
        $per_row [expr {double($first_x) / $dbu}] $rows_used [expr {double([$core yMin] + $first_row * $row_height) / $dbu}]]
    return [list $name [list $x1 $y1 $x2 $y2] $members]
}

# The fence itself, made once global placement is done
proc make_fence {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

set gate_strips {}
set fences [list \
    [fence_stage pass_east {txbus_in_data* txbus_in_valid} in east $pass_stage_depth $pass_stage_margin] \
    [fence_stage pass_west {txbus_out_data* txbus_out_valid} out west $pass_stage_depth $pass_stage_margin]]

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

# Fences of the pass-through stages, for the legalizer from here on
foreach fence $fences {
    make_fence {*}$fence
}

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

# The gate strips beside the pass-through rows open for the clock tree
if {[llength $gate_strips] != 2} {
    flow_fail "[llength $gate_strips] gate strips, not 2"
}
foreach blockage $gate_strips {
    odb::dbBlockage_destroy $blockage
}
# No optimize_mirroring: two builds of the same commit on one machine gave
# the same placed database and then a different tree database, where the
# only difference was the orientation of a few cells after the tree stage's
# optimize_mirroring (38,572 against 38,573 cells mirrored, from the same
# HPWL before it), and every later stage parted from there.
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
