# ============================================================================
# scan_trace.tcl    Scan chain lengths and netlist for simulation
# ============================================================================

set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 ring_clk}
set output_dir   $::env(OUTPUT_DIR)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
write_verilog $output_dir/rld_top.v

set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        lappend scan_flops $inst
    }
}
puts "Scan flops in the netlist: [llength $scan_flops]"
if {![llength $scan_flops]} {
    puts "TRACE FAIL: the database holds no scan flop"
    exit 1
}

# ----------------------------------------------------------------------------
# Loads of a scan net
# ----------------------------------------------------------------------------
# Buffers, delay cells and inverters that repair put on a net are followed,
# and each inverter flips the bit that arrives at the next scan input.
proc buffer_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return [list [$inst findITerm X] 0]
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return [list [$inst findITerm Y] 1]
    }
    return {}
}

proc scan_loads {net parity} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst $parity]
            continue
        }
        lassign [buffer_output $inst] output flip
        if {$output ne "" && $pin eq "A" && [$output getNet] ne "NULL"} {
            lappend loads {*}[scan_loads [$output getNet] [expr {$parity ^ $flip}]]
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Clock port of a flop
# ----------------------------------------------------------------------------
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set input [$driver findITerm A]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set input [$driver findITerm CLK]
        } else {
            return "cell $master"
        }
        if {[$input getNet] eq "NULL"} {
            return "undriven"
        }
        set net [$input getNet]
    }
    return "too deep"
}

# ----------------------------------------------------------------------------
# Walk each chain from scan_in to scan_out
# ----------------------------------------------------------------------------
set errors 0
set chained [dict create]
set table [open $output_dir/chains.txt w]

dict for {chain clock} $chain_clocks {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "TRACE FAIL: chain $chain has no connected scan_in\[$chain\]"
        incr errors
        continue
    }
    set net    [$port getNet]
    set parity 0
    set length 0
    set status ""
    set wrong_clock 0
    while {$status eq ""} {
        set loads [scan_loads $net $parity]
        if {[llength $loads] != 1} {
            set status "breaks after $length flops with [llength $loads] scan loads"
            break
        }
        lassign [lindex $loads 0] kind target parity
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                set status "ends on $target"
            } else {
                set status ok
            }
            break
        }
        set name [$target getName]
        if {[dict exists $chained $name]} {
            set status "meets $name a second time"
            break
        }
        dict set chained $name $chain
        incr length
        set source [clock_source [[$target findITerm CLK] getNet]]
        if {$source ne $clock} {
            if {!$wrong_clock} {
                puts "TRACE FAIL: chain $chain flop $name is clocked from $source, not $clock"
            }
            incr wrong_clock
        }
        set q_net [[$target findITerm Q] getNet]
        if {$q_net eq "NULL"} {
            set status "breaks at $name, whose Q is open"
            break
        }
        set net $q_net
    }
    if {$status ne "ok"} {
        puts "TRACE FAIL: chain $chain $status"
        incr errors
        continue
    }
    if {$wrong_clock} {
        puts "TRACE FAIL: chain $chain holds $wrong_clock flops not clocked from $clock"
        incr errors
    }
    puts $table [format "%d %d %d %s" $chain $length $parity $clock]
    puts [format "Chain %d  %5d flops  inversion %d  clock %s" $chain $length $parity $clock]
}
close $table

# ----------------------------------------------------------------------------
# Every scan flop on exactly one chain
# ----------------------------------------------------------------------------
set unchained {}
foreach inst $scan_flops {
    if {![dict exists $chained [$inst getName]]} {
        lappend unchained [$inst getName]
    }
}
puts "Scan flops on the chains: [dict size $chained] of [llength $scan_flops]"
if {[llength $unchained]} {
    puts "TRACE FAIL: [llength $unchained] scan flops are on no chain, first [lrange $unchained 0 2]"
    incr errors
}

if {$errors} {
    exit 1
}
puts "TRACE PASS"
