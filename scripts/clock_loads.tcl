# ============================================================================
# clock_loads.tcl    Leaf and bottom clock drivers of each register
# ============================================================================

foreach name {INPUT_DB CLOCK_LOADS} {
    if {![info exists ::env($name)]} {
        puts "CLOCK LOADS FAIL: $name is not set"
        exit 1
    }
}
set input_db $::env(INPUT_DB)
if {![file exists $input_db]} {
    puts "CLOCK LOADS FAIL: no database $input_db"
    exit 1
}
read_db $input_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net drivers and sinks
# ----------------------------------------------------------------------------
# A driver is an instance output or a block port. Each net is looked up once,
# since a leaf net serves up to eight registers.
proc net_driver {net} {
    global drivers
    set name [$net getName]
    if {[info exists drivers($name)]} {
        return $drivers($name)
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            lappend found [list [$inst getName] [[$inst getMaster] getName] $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [list [$bterm getName] port NULL]
        }
    }
    if {[llength $found] != 1} {
        puts "CLOCK LOADS FAIL: net $name has [llength $found] drivers"
        exit 1
    }
    set drivers($name) [lindex $found 0]
    return $drivers($name)
}

proc net_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The clock input of a tree cell: A of a buffer or inverter, CLK of a gate
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        set iterm [$inst findITerm CLK]
    } else {
        puts "CLOCK LOADS FAIL: [$inst getName] ($master) drives a register clock and is no buffer, inverter or gate"
        exit 1
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "CLOCK LOADS FAIL: [$inst getName] has no clock input net"
        exit 1
    }
    return [$iterm getNet]
}

proc clock_port {net} {
    global ports
    set name [$net getName]
    if {![info exists ports($name)]} {
        lassign [net_driver $net] driver master inst
        set ports($name) [expr {$master eq "port" ? $driver : [clock_port [clock_input $inst]]}]
    }
    return $ports($name)
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set channel [open $::env(CLOCK_LOADS) w]
puts $channel [join {flop clock leaf leaf_master leaf_sinks bottom bottom_master bottom_sinks} "\t"]
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?df} $master]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        puts "CLOCK LOADS FAIL: register [$inst getName] has no clock net"
        exit 1
    }
    set leaf_net [$pin getNet]
    lassign [net_driver $leaf_net] leaf leaf_master leaf_inst
    if {$leaf_master eq "port"} {
        set bottom      -
        set bottom_master -
        set bottom_sinks 0
    } else {
        set bottom_net [clock_input $leaf_inst]
        lassign [net_driver $bottom_net] bottom bottom_master
        set bottom_sinks [net_sinks $bottom_net]
    }
    puts $channel [join [list [$inst getName] [clock_port $leaf_net] $leaf $leaf_master \
        [net_sinks $leaf_net] $bottom $bottom_master $bottom_sinks] "\t"]
    incr flops
}
close $channel

if {$flops == 0} {
    puts "CLOCK LOADS FAIL: no register in $input_db"
    exit 1
}
puts "clock loads: $flops registers of $input_db in $::env(CLOCK_LOADS)"
