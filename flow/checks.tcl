# ============================================================================
# checks.tcl    Stage checks that stop the flow
# ============================================================================

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when a query matches nothing, so the read is captured and
# every such warning stops the flow.
proc read_sdc_checked {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc -echo $file} error_text]
    set text [sta::redirect_string_end]
    puts $text
    if {$failed} {
        flow_fail "$file does not read: $error_text"
    }
    set misses [regexp -all -inline -line {^.*(not found|matches no|no .* objects).*$} $text]
    if {[llength $misses]} {
        flow_fail "$file names objects that do not exist:\n[join $misses \n]"
    }
}

proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    puts $text
    if {[regexp {unconstrained endpoint} $text]} {
        flow_fail "the constraints leave endpoints unconstrained"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc check_macros {allowed_orients} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            flow_fail "macro $name is not placed"
        }
        if {[$inst getOrient] ni $allowed_orients} {
            flow_fail "macro $name has orientation [$inst getOrient]"
        }
        set box [$inst getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        if {$x1 % $grid || $y1 % $grid} {
            flow_fail "macro $name is off the manufacturing grid"
        }
        foreach {other ox1 oy1 ox2 oy2} $boxes {
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                flow_fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name $x1 $y1 $x2 $y2
    }
    if {![llength $boxes]} {
        flow_fail "the design holds no macro"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supply_pins {} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $missing]} {
        flow_fail "[llength $missing] supply pins are unconnected, first [lrange $missing 0 9]"
    }
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# A net named like a cell makes the SPEF ambiguous and the netlist unreadable
# to Yosys
proc check_net_names {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes]} {
        flow_fail "[llength $clashes] nets are named like cells: [lrange $clashes 0 4]"
    }
}
