# Hold delay cells at their loads
# Hold repair pads the first net that all failing loads share, which is often a port's own net. A
# feedthrough then carries the padding of the operand select behind it, and a stream input drives
# its wire across the strip from a weak delay cell. These procedures move each chain of delay cells
# behind the branch to the loads whose capture needs it, and next to those loads. Cells are only
# reconnected and placed; the next legalization and routing take them from there.

# Ports whose chains go to their loads; a level may narrow it before its stages source this file
if {![info exists ::hold_load_ports]} {
    set ::hold_load_ports *
}

# Chains of hold repair's cells (hold<N>), first cell first; each inner net has one load
proc hold_chains {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            dict set cells [$inst getName] $inst
        }
    }
    set chains {}
    dict for {name inst} $cells {
        set driver [hold_input_driver $inst]
        if {$driver ne "" && [dict exists $cells [$driver getName]] &&
            [llength [net_loads [hold_output_net $driver]]] == 1} {
            continue
        }
        set chain [list $inst]
        set last $inst
        while {1} {
            set loads [net_loads [hold_output_net $last]]
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
            if {![dict exists $cells [$next getName]]} break
            lappend chain $next
            set last $next
        }
        lappend chains $chain
    }
    return $chains
}

proc hold_input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "[$inst getName] has no signal input"
}

proc hold_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] has no signal output"
}

# The cell that drives an instance's input, or "" for a port
proc hold_input_driver {inst} {
    set net [[hold_input_pin $inst] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc net_has_port {net} {
    expr {[llength [$net getBTerms]] > 0}
}

# The port buffers are dont_touch against the repairs, not against this move
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Centre of a list of pins, in database units
proc pins_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc place_chain_at {chain centre} {
    lassign $centre x y
    foreach inst $chain {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# An output buffer, or hold cells in a row that end at one
proc reaches_output_buffer {inst} {
    while {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set loads [net_loads [hold_output_net $inst]]
        if {[llength $loads] != 1} { return 0 }
        set inst [[lindex $loads 0] getInst]
    }
    string match output* [$inst getName]
}

# A chain on a port's net ahead of the port's input buffer, where that buffer also drives an output
# buffer (a feedthrough), goes behind the buffer onto the other loads:
#   port -> chain -> input buffer -> {output buffer, loads}
# becomes
#   port -> input buffer -> {output buffer, chain -> loads}
proc hold_behind_feedthrough {} {
    set moved 0
    foreach chain [hold_chains] {
        set first [lindex $chain 0]
        set last [lindex $chain end]
        set port_net [[hold_input_pin $first] getNet]
        if {![net_has_port $port_net] || [llength [net_loads $port_net]] != 1} continue
        set chain_out [hold_output_net $last]
        set buffer_loads [net_loads $chain_out]
        if {[llength $buffer_loads] != 1} continue
        set buffer [[lindex $buffer_loads 0] getInst]
        if {![string match input* [$buffer getName]]} continue
        set branch_net [hold_output_net $buffer]
        set kept {}
        set loads {}
        foreach iterm [net_loads $branch_net] {
            if {[reaches_output_buffer [$iterm getInst]]} {
                lappend kept $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $kept] == 0 || [llength $loads] == 0} continue

        move_pin [lindex $buffer_loads 0] $port_net
        move_pin [hold_input_pin $first] $branch_net
        foreach iterm $loads {
            move_pin $iterm $chain_out
        }
        place_chain_at $chain [pins_centre $loads]
        puts "hold cells behind the branch: [llength $chain] of [$port_net getName] now drive [llength $loads] loads"
        incr moved
    }
    return $moved
}

# A chain that a port's input buffer drives goes next to its loads, so that the buffer drives the
# wire. Chains already within max_distance um of their loads' centre stay, and so do those of ports
# that match none of the patterns.
proc hold_to_loads {max_distance {ports *}} {
    set moved 0
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach chain [hold_chains] {
        set first [lindex $chain 0]
        set driver [hold_input_driver $first]
        if {$driver eq "" || ![string match input* [$driver getName]]} continue
        set port_net [[hold_input_pin $driver] getNet]
        set port ""
        foreach bterm [$port_net getBTerms] { set port [$bterm getName] }
        set matched 0
        foreach pattern $ports {
            if {[string match $pattern $port]} { set matched 1 }
        }
        if {!$matched} continue
        set loads [net_loads [hold_output_net [lindex $chain end]]]
        if {[llength $loads] == 0} continue
        set centre [pins_centre $loads]
        set box [[lindex $chain end] getBBox]
        set distance [expr {(abs([$box xMin] - [lindex $centre 0]) + abs([$box yMin] - [lindex $centre 1])) / double($units)}]
        if {$distance <= $max_distance} continue
        place_chain_at $chain $centre
        puts [format "hold cells to their loads: %d after %s, %.0f um" [llength $chain] [$driver getName] $distance]
        incr moved
    }
    return $moved
}
