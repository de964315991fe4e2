# ============================================================================
# check_port_flops.tcl    Handshake port flops without asynchronous clear
# ============================================================================

read_db $::env(INPUT_DB)

set block  [ord::get_db_block]
set ports  {mac_res_valid mac_cmd_ready soft_valid txbus_out_valid ring_out_valid}
set misses 0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Walk back through buffers and inverters to the launching register
foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "  MISS  $port: no such port"
        incr misses
        continue
    }
    set net   [$bterm getNet]
    set found ""
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set iterm [driver_of $net]
        if {$iterm eq ""} {
            break
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[input_of $inst] getNet]
            continue
        }
        set found $inst
        break
    }
    if {$found eq ""} {
        puts "  MISS  $port: driving register not found"
        incr misses
        continue
    }

    set name   [$found getName]
    set master [[$found getMaster] getName]
    set reset  [$found findITerm RESET_B]
    if {$reset eq "NULL"} {
        puts "  MISS  $port: driven by $name ($master), not a register with a reset pin"
        incr misses
        continue
    }
    set reset_net [$reset getNet]
    set tie [driver_of $reset_net]
    set tie_master [expr {$tie eq "" ? "none" : [[[$tie getInst] getMaster] getName]}]
    if {[string match sg13g2_tiehi* $tie_master]} {
        puts "  ok    $port: $name ($master), RESET_B tied high"
    } else {
        puts "  MISS  $port: $name ($master), RESET_B on [$reset_net getName] driven by $tie_master"
        incr misses
    }
}

if {$misses > 0} {
    puts "PORT FLOP CHECK FAILED: $misses misses"
    exit 1
}
puts "PORT FLOP CHECK PASSED"
