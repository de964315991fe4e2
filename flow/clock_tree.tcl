# ============================================================================
# clock_tree.tcl    The designed core_clk network
# ============================================================================
# core_clk is built here, not by the tree builder. Every register reaches the
# clock port through the same number of cells:
#
#   clk pin -> root buffer -> trunk repeaters -> top buffer -> upper levels
#           -> bottom buffer -> leaf driver -> register clock pins
#
# A leaf driver is either a clock buffer over at most eight ungated registers
# or a clock gate over a few of its own registers. A gate with more
# registers is cloned, one copy for each cluster, so that gated and ungated
# registers stand at the same depth by construction. Bottom buffers take the
# leaf drivers in clusters by position (at most eight within a span, so that
# no bottom net reaches across a macro). Above them the bottom buffers are
# cut into compact parts, up to eight a level, at the cuts that keep the
# parts' boxes smallest (tree_partition), until each part holds at most
# eight; each part gets one buffer at the centroid of its members, so every
# leaf driver has one buffer at each level above it. Each link of a level gets the same number of repeaters, enough
# for the level's longest link. The SRAM clock pins get branches of their own
# from the root (cts.tcl sets their lead). The buffers keep the sizes of
# their level: run 016 sized them by arrival after the build, and one
# upper-level repeater taken down to sg13g2_buf_4 on a short link put its
# registers 0.75 ns after the mean once routed globally.
#
# The procedures take the database block and the settings of settings.tcl;
# cts.tcl calls designed_core_tree.

# Centre of an instance (dbu)
proc tree_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bounding box of items {x y ...}
proc tree_bbox {items} {
    set x1 [lindex $items 0 0]
    set x2 $x1
    set y1 [lindex $items 0 1]
    set y2 $y1
    foreach item $items {
        lassign $item x y
        if {$x < $x1} {set x1 $x}
        if {$x > $x2} {set x2 $x}
        if {$y < $y1} {set y1 $y}
        if {$y > $y2} {set y2 $y}
    }
    return [list $x1 $y1 $x2 $y2]
}

proc tree_centroid {items} {
    set sx 0
    set sy 0
    foreach item $items {
        lassign $item x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $items]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Items sorted along the longer side of their bounding box. Ties keep the
# order of the input, so the result is the same from run to run.
proc tree_sort_long_side {items} {
    lassign [tree_bbox $items] x1 y1 x2 y2
    set index [expr {($x2 - $x1) >= ($y2 - $y1) ? 0 : 1}]
    return [lsort -integer -index $index $items]
}

# Groups of at most max_size items whose bounding box has a half perimeter
# of at most max_span, by halving along the longer side
proc tree_cluster {items max_size max_span} {
    set n [llength $items]
    if {$n == 0} {
        return {}
    }
    lassign [tree_bbox $items] x1 y1 x2 y2
    if {$n == 1 || ($n <= $max_size && ($x2 - $x1) + ($y2 - $y1) <= $max_span)} {
        return [list $items]
    }
    set groups [expr {max(2, ($n + $max_size - 1) / $max_size)}]
    set first [expr {int(round(double($n) * ($groups / 2) / $groups))}]
    set first [expr {min(max($first, 1), $n - 1)}]
    set sorted [tree_sort_long_side $items]
    return [concat \
        [tree_cluster [lrange $sorted 0 [expr {$first - 1}]] $max_size $max_span] \
        [tree_cluster [lrange $sorted $first end] $max_size $max_span]]
}

# Half perimeter of the bounding box of items {x y ...} (dbu)
proc tree_half_perimeter {items} {
    lassign [tree_bbox $items] x1 y1 x2 y2
    return [expr {($x2 - $x1) + ($y2 - $y1)}]
}

# At most `parts` compact parts of at most `cap` items each, by halving.
# Each cut is taken along x or y, at the count that gives the two halves
# the smallest sum of half perimeters while each half still fits its parts
# at `cap` items a part. A cut at the median count alone (run 017 and the
# build of d771f71) put bottom buffers from both sides of the west window
# SRAMs under one node: that star net spanned 254 x 499 um, its far loads
# arrived 0.45 ns late at the slow corner, and a port register behind it
# came 0.52 ns after the register mean, over the 0.5 ns that sign-off
# allows port registers. Where a macro or an empty band lies between
# members, the cut through it shrinks both boxes most. Ties keep the cut
# nearest the balanced count, then x before y, so the result is the same
# from run to run.
proc tree_partition {items parts cap} {
    set n [llength $items]
    if {$parts <= 1 || $n <= 1} {
        return [list $items]
    }
    set first_parts [expr {$parts / 2}]
    set second_parts [expr {$parts - $first_parts}]
    set balanced [expr {int(round(double($n) * $first_parts / $parts))}]
    set k_min [expr {max(1, $n - $second_parts * $cap)}]
    set k_max [expr {min($n - 1, $first_parts * $cap)}]
    if {$k_min > $k_max} {
        flow_fail "clock tree: $n items do not fit $parts parts of $cap"
    }
    set best {}
    foreach axis {0 1} {
        set sorted [lsort -integer -index $axis $items]
        # Prefix and suffix bounding boxes
        set prefix {}
        lassign [lindex $sorted 0] x1 y1
        set x2 $x1
        set y2 $y1
        foreach item $sorted {
            lassign $item x y
            if {$x < $x1} {set x1 $x}
            if {$x > $x2} {set x2 $x}
            if {$y < $y1} {set y1 $y}
            if {$y > $y2} {set y2 $y}
            lappend prefix [expr {($x2 - $x1) + ($y2 - $y1)}]
        }
        set suffix [lrepeat $n 0]
        lassign [lindex $sorted end] x1 y1
        set x2 $x1
        set y2 $y1
        for {set i [expr {$n - 1}]} {$i >= 0} {incr i -1} {
            lassign [lindex $sorted $i] x y
            if {$x < $x1} {set x1 $x}
            if {$x > $x2} {set x2 $x}
            if {$y < $y1} {set y1 $y}
            if {$y > $y2} {set y2 $y}
            lset suffix $i [expr {($x2 - $x1) + ($y2 - $y1)}]
        }
        for {set k $k_min} {$k <= $k_max} {incr k} {
            set cost [expr {[lindex $prefix [expr {$k - 1}]] + [lindex $suffix $k]}]
            set key [list $cost [expr {abs($k - $balanced)}]]
            if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
                ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
                set best [list $key $axis $k]
            }
        }
    }
    lassign $best key axis k
    set sorted [lsort -integer -index $axis $items]
    return [concat \
        [tree_partition [lrange $sorted 0 [expr {$k - 1}]] $first_parts $cap] \
        [tree_partition [lrange $sorted $k end] $second_parts $cap]]
}

# A net never takes the name of a cell: in a SPEF, net:node and cell:pin
# then read alike, and Yosys refuses such a netlist (run 017's first
# builds named each buffer and its output net alike).
proc tree_new_net {name} {
    set block [ord::get_db_block]
    set name ${name}_net
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        flow_fail "clock tree: net $name exists already or names a cell"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# A cell centred at (x, y), placed for the legalizer
proc tree_new_inst {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        flow_fail "clock tree: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc tree_is_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc tree_clock_input {inst} {
    if {[tree_is_gate $inst]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# Clock input pins on a net: {x y iterm}
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [tree_center [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------
# Each clock gate is cloned for each cluster of its registers. The clone
# takes every input net of the gate and drives a net of its own.
proc tree_clone_gates {max_size max_span} {
    set block [ord::get_db_block]
    set gates {}
    set clones 0
    set clock_net [[$block findBTerm clk] getNet]
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [tree_is_gate $inst]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set gclk [[$gate findITerm GCLK] getNet]
        set loads [tree_loads $gclk]
        foreach load $loads {
            if {[tree_is_gate [[lindex $load 2] getInst]]} {
                flow_fail "clock tree: gate [$gate getName] drives another gate"
            }
        }
        set clusters [tree_cluster $loads $max_size $max_span]
        set index 0
        foreach cluster $clusters {
            lassign [tree_centroid $cluster] x y
            if {$index == 0} {
                set master [$gate getMaster]
                $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $gate setPlacementStatus PLACED
                set net $gclk
            } else {
                set clone [tree_new_inst [[$gate getMaster] getName] [$gate getName]_clone$index $x $y]
                # The legalizer keeps cells out of a fence that are not in
                # its group: the copies of a fenced gate join the group, or
                # they land outside it (run 017's first build: up to 104 um
                # from their flops, and 0.47 ns late behind the ECO's
                # clock-pin buffers).
                if {[$gate getGroup] ne "NULL"} {
                    [$gate getGroup] addInst $clone
                }
                foreach iterm [$gate getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
                set net [tree_new_net [$gclk getName]_clone$index]
                [$clone findITerm GCLK] connect $net
                foreach load $cluster {
                    set pin [lindex $load 2]
                    $pin disconnect
                    $pin connect $net
                }
                incr clones
            }
            incr index
        }
    }
    return [list [llength $gates] $clones]
}

# Ungated registers in clusters, each behind a leaf buffer
proc tree_leaf_buffers {clock_net master max_size max_span} {
    set loads {}
    foreach load [tree_loads $clock_net] {
        set inst [[lindex $load 2] getInst]
        if {![tree_is_gate $inst]} {
            lappend loads $load
        }
    }
    set index 0
    foreach cluster [tree_cluster $loads $max_size $max_span] {
        lassign [tree_centroid $cluster] x y
        set buffer [tree_new_inst $master clkleaf_$index $x $y]
        set net [tree_new_net clkleaf_$index]
        [$buffer findITerm X] connect $net
        foreach load $cluster {
            set pin [lindex $load 2]
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm A] connect $clock_net
        incr index
    }
    return $index
}

# ----------------------------------------------------------------------------
# Upper levels
# ----------------------------------------------------------------------------
# Levels of parts, top first: each level is a list of parts, each part a list
# of leaf items {x y iterm}
proc tree_levels {leaves max_fanout} {
    # Depth: the fewest levels whose fanout holds every leaf
    set n [llength $leaves]
    set depth 1
    set capacity $max_fanout
    while {$capacity < $n} {
        incr depth
        set capacity [expr {$capacity * $max_fanout}]
    }
    # Each part of a level is cut into as many parts as hold its members at
    # 85% of the next level's capacity, at most max_fanout, none over that
    # capacity; so every leaf has one node at each level.
    set levels [list [list $leaves]]
    for {set level 1} {$level < $depth} {incr level} {
        set cap [expr {int(pow($max_fanout, $depth - $level))}]
        set next {}
        foreach part [lindex $levels end] {
            set count [llength $part]
            set parts [expr {min($max_fanout, int(ceil($count / (0.85 * $cap))))}]
            foreach child [tree_partition $part $parts $cap] {
                if {[llength $child]} {
                    lappend next $child
                }
            }
        }
        lappend levels $next
    }
    foreach part [lindex $levels end] {
        if {[llength $part] > $max_fanout} {
            flow_fail "clock tree: a lowest-level part holds [llength $part] members"
        }
    }
    return $levels
}

# Builds the levels above the leaf drivers and returns the net of the top
# buffer's input. Buffers of the lowest level take low_master, the rest
# high_master. Returns {input_net buffers repeaters depth}.
proc tree_build_upper {leaves max_fanout max_wire high_master low_master repeater_master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set wire_dbu [expr {int($max_wire * $dbu)}]
    set levels [tree_levels $leaves $max_fanout]
    set depth [llength $levels]

    # One buffer for each part, at its leaves' centroid
    set buffers 0
    set repeaters 0
    set level_nodes {}
    for {set level 0} {$level < $depth} {incr level} {
        set master [expr {$level == $depth - 1 ? $low_master : $high_master}]
        set nodes {}
        set index 0
        foreach part [lindex $levels $level] {
            lassign [tree_centroid $part] x y
            set buffer [tree_new_inst $master clktree_${level}_$index $x $y]
            set net [tree_new_net clktree_${level}_$index]
            [$buffer findITerm X] connect $net
            lappend nodes [list $x $y $buffer $net $part]
            incr index
            incr buffers
        }
        lappend level_nodes $nodes
    }

    # Children of each node: the nodes of the next level whose leaves it
    # holds, or its leaves at the lowest level
    set owner {}
    for {set level 0} {$level < $depth} {incr level} {
        set nodes [lindex $level_nodes $level]
        if {$level == $depth - 1} {
            foreach node $nodes {
                set net [lindex $node 3]
                foreach leaf [lindex $node 4] {
                    set pin [lindex $leaf 2]
                    $pin disconnect
                    $pin connect $net
                }
            }
            continue
        }
        # Map each leaf to its node at the next level
        set child_of {}
        foreach child [lindex $level_nodes [expr {$level + 1}]] {
            set first [lindex $child 4 0 2]
            dict set child_of $first $child
        }
        # Longest parent-child distance of the level decides its repeaters
        set longest 0
        set links {}
        foreach node $nodes {
            lassign $node px py buffer net part
            set members {}
            foreach leaf $part {
                dict set members [lindex $leaf 2] 1
            }
            foreach child [lindex $level_nodes [expr {$level + 1}]] {
                if {[dict exists $members [lindex $child 4 0 2]]} {
                    lassign $child cx cy
                    set longest [expr {max($longest, abs($cx - $px) + abs($cy - $py))}]
                    lappend links [list $node $child]
                }
            }
        }
        set segments [expr {max(1, int(ceil(double($longest) / $wire_dbu)))}]
        puts [format "clock-tree: level %d, %d branches, longest %.0f um, %d repeaters a branch" $level \
            [llength $links] [expr {double($longest) / $dbu}] [expr {$segments - 1}]]
        set index 0
        foreach link $links {
            lassign $link node child
            lassign $node px py buffer net
            lassign $child cx cy child_buffer
            set input [$child_buffer findITerm A]
            set feed $net
            for {set stage 1} {$stage < $segments} {incr stage} {
                set repeater [tree_new_inst $repeater_master clktree_${level}_rep${index}_$stage \
                    [expr {$px + ($cx - $px) * $stage / $segments}] [expr {$py + ($cy - $py) * $stage / $segments}]]
                set repeater_net [tree_new_net clktree_${level}_rep${index}_$stage]
                [$repeater findITerm A] connect $feed
                [$repeater findITerm X] connect $repeater_net
                set feed $repeater_net
                incr repeaters
            }
            $input connect $feed
            incr index
        }
    }

    set top [lindex $level_nodes 0 0]
    set top_input [tree_new_net clktree_top]
    [[lindex $top 2] findITerm A] connect $top_input
    return [list $top_input [lindex $top 0] [lindex $top 1] $buffers $repeaters $depth]
}

# A chain of buffers from feed_net at (x1, y1) towards (x2, y2), spaced
# evenly so that no segment is longer than max_wire. The last segment ends
# at (x2, y2), where the caller's load stands; the net that feeds it is
# returned with the number of buffers.
proc tree_chain {feed_net x1 y1 x2 y2 max_wire master prefix} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set segments [expr {max(1, int(ceil(double($length) / ($max_wire * $dbu))))}]
    set feed $feed_net
    for {set stage 1} {$stage < $segments} {incr stage} {
        set x [expr {$x1 + ($x2 - $x1) * $stage / $segments}]
        set y [expr {$y1 + ($y2 - $y1) * $stage / $segments}]
        set buffer [tree_new_inst $master ${prefix}_$stage $x $y]
        set net [tree_new_net ${prefix}_$stage]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        set feed $net
    }
    return [list $feed [expr {$segments - 1}]]
}

# Inserts a buffer right after the driver of `net`: the buffer takes the
# net's loads. Used to delay a whole branch by one stage.
proc tree_pad {net master name} {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    lassign [tree_center $inst] x y
    set buffer [tree_new_inst $master $name $x $y]
    set pad_net [tree_new_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $pad_net
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pad_net
    return $buffer
}

proc tree_pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# The whole core_clk network
# ----------------------------------------------------------------------------
# sram_iterms: the SRAM clock pins, off every net. They get branches of their
# own from the root, one for each group of pins close together, ending in a
# driver beside the pins. Returns a dict: root net, register trunk head net,
# SRAM branch nets by group.
proc designed_core_tree {sram_iterms} {
    global cts_sink_buffer cts_cluster_size tree_cluster_span tree_bottom_span \
        tree_max_wire tree_high_buffer tree_low_buffer tree_repeater tree_gate_cluster_size \
        tree_gate_cluster_span \
        sram_branch_driver sram_group_span
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clock_net [[$block findBTerm clk] getNet]
    set span_dbu [expr {int($tree_cluster_span * $dbu)}]

    foreach load [tree_loads $clock_net] {
        set inst [[lindex $load 2] getInst]
        if {[[$inst getMaster] isBlock]} {
            flow_fail "clock tree: macro [$inst getName] is still on the clock net"
        }
    }

    lassign [tree_clone_gates $tree_gate_cluster_size [expr {int($tree_gate_cluster_span * $dbu)}]] gates clones
    puts "clock-tree: $gates clock gates, $clones clones for register clusters"
    set leaf_buffers [tree_leaf_buffers $clock_net $cts_sink_buffer $cts_cluster_size $span_dbu]
    puts "clock-tree: $leaf_buffers leaf buffers over the ungated registers"

    # Every load of the clock net is now a leaf driver. The leaf drivers are
    # clustered by position under bottom buffers, at most 8 within
    # tree_bottom_span, so that no bottom net reaches across a macro.
    set leaves [tree_loads $clock_net]
    set bottom {}
    set index 0
    foreach cluster [tree_cluster $leaves 8 [expr {int($tree_bottom_span * $dbu)}]] {
        lassign [tree_centroid $cluster] x y
        set buffer [tree_new_inst $tree_low_buffer clkbottom_$index $x $y]
        set net [tree_new_net clkbottom_$index]
        [$buffer findITerm X] connect $net
        foreach leaf $cluster {
            set pin [lindex $leaf 2]
            $pin disconnect
            $pin connect $net
        }
        lappend bottom [list $x $y [$buffer findITerm A]]
        incr index
    }
    puts "clock-tree: [llength $leaves] leaf drivers under [llength $bottom] bottom buffers"

    # The bottom buffers are split by count above them
    lassign [tree_build_upper $bottom 8 $tree_max_wire \
        $tree_high_buffer $tree_high_buffer $tree_repeater] top_input top_x top_y buffers repeaters depth
    puts [format "clock-tree: %d levels above the bottom buffers (%d buffers, %d repeaters)" \
        $depth $buffers $repeaters]

    # Root beside the clock pin
    set bterm [$block findBTerm clk]
    lassign [$bterm getFirstPinLocation] ok pin_x pin_y
    if {!$ok} {
        flow_fail "clock tree: the clk pin has no location"
    }
    set core [$block getCoreArea]
    set root_x [expr {min(max($pin_x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
    set root_y [expr {min(max($pin_y, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
    set root [tree_new_inst $tree_high_buffer clkroot $root_x $root_y]
    set root_net [tree_new_net clkroot]
    [$root findITerm A] connect $clock_net
    [$root findITerm X] connect $root_net

    # Register trunk from the root to the top of the upper levels
    lassign [tree_chain $root_net $root_x $root_y $top_x $top_y $tree_max_wire $tree_repeater clktrunk] \
        feed trunk
    set top_buffer [[lindex [$top_input getITerms] 0] getInst]
    set top_pin [$top_buffer findITerm A]
    $top_pin disconnect
    $top_pin connect $feed
    odb::dbNet_destroy $top_input
    puts "clock-tree: register trunk of $trunk repeaters from the root to the top buffer"

    # SRAM branches
    set pins {}
    foreach iterm $sram_iterms {
        lassign [tree_pin_center $iterm] x y
        lappend pins [list $x $y $iterm]
        puts [format "clock-tree: SRAM clock pin %s/%s at %.1f %.1f um" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set branches {}
    set index 0
    # Pins within sram_group_span of a group's first pin join it, at most 4
    set span_dbu [expr {int($sram_group_span * $dbu)}]
    set groups {}
    foreach pin [lsort -integer -index 1 [lsort -integer -index 0 $pins]] {
        lassign $pin x y
        set joined 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            set group [lindex $groups $g]
            lassign [lindex $group 0] gx gy
            if {[llength $group] < 4 && abs($gx - $x) + abs($gy - $y) <= $span_dbu} {
                lset groups $g [concat $group [list $pin]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $pin]
        }
    }
    foreach group $groups {
        lassign [tree_centroid $group] x y
        set driver [tree_new_inst $sram_branch_driver clksram_$index $x $y]
        set net [tree_new_net clksram_$index]
        [$driver findITerm X] connect $net
        foreach pin $group {
            [lindex $pin 2] connect $net
        }
        lassign [tree_chain $root_net $root_x $root_y $x $y $tree_max_wire $tree_repeater clksram_${index}_rep] \
            feed count
        [$driver findITerm A] connect $feed
        dict set branches $index [list $net $feed $count [lmap pin $group {lindex $pin 2}]]
        puts "clock-tree: SRAM branch $index of $count repeaters to [llength $group] clock pins"
        incr index
    }
    return [dict create root $root_net trunk [[$top_buffer findITerm A] getNet] sram $branches]
}
