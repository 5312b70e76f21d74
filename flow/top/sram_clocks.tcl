# SRAM clocks beside their read captures
# The tree builder gives the SRAMs a branch of their own, balanced on estimated wires. On the
# routed top that branch reached one output buffer 0.64 ns after its read captures, which missed
# the read path by 0.2 ns. Each SRAM's clock pins are therefore moved to a new leaf buffer that is
# a sibling of one of its captures' leaf buffers: same parent net, same cell, placed at the pins.
# The buffer and its net take different names, since a netlist can't give one name to both.
# At 6.06 ns the read path (clock pin, access time, wire to the capture) is up to 0.19 ns longer
# than the period allows, so the read port's clock gets a leaf of its own one level above the
# captures' leaves where that level has room, and leads its captures by
# about one buffer stage. A two-port SRAM's write port keeps a sibling leaf of the captures'
# leaves. The single-port configuration SRAMs read and write on one port, which leads as well,
# since their read capture read -0.32 ns at the global route of a 6.06 ns top without it.

set block [ord::get_db_block]
set moved 0
set leading 0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc fanout_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend srams $inst }
}

# Leaf buffers of an SRAM's read captures, nearest to a pin first
proc capture_leaves {sram pin_x pin_y} {
    set leaves {}
    foreach iterm [$sram getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set leaf [driver_of [[[$load getInst] findITerm CLK] getNet]]
            if {$leaf eq "" || [[$leaf getMaster] isBlock] || [$leaf findITerm A] eq "NULL"} continue
            lassign [$leaf getLocation] x y
            dict set leaves $leaf [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        }
    }
    lsort -command [list apply {{leaves a b} { expr {[dict get $leaves $a] < [dict get $leaves $b] ? -1 : 1} }} $leaves] \
        [dict keys $leaves]
}

# A new leaf for some of an SRAM's clock pins, a level above the captures' leaves when asked to lead
proc sram_clock_leaf {sram clock_pins lead suffix} {
    set block [ord::get_db_block]
    lassign [[lindex $clock_pins 0] getAvgXY] - pin_x pin_y
    set nearest [capture_leaves $sram $pin_x $pin_y]
    set sibling ""
    set parent ""
    if {$lead} {
        foreach leaf $nearest {
            set upper [driver_of [[$leaf findITerm A] getNet]]
            # Only through a buffer, so the new leaf keeps the clock's polarity
            if {$upper eq "" || ![string match sg13g2_buf_* [[$upper getMaster] getName]]} continue
            set upper_net [[$upper findITerm A] getNet]
            if {[fanout_of $upper_net] < 8} {
                set sibling $leaf
                set parent $upper_net
                incr ::leading
                break
            }
        }
        if {$sibling eq ""} {
            puts "sram clocks: [$sram getName] gets no lead, every level above its captures' leaves is full"
        }
    }
    if {$sibling eq ""} {
        foreach leaf $nearest {
            if {[fanout_of [[$leaf findITerm A] getNet]] < 8} {
                set sibling $leaf
                set parent [[$leaf findITerm A] getNet]
                break
            }
        }
    }
    if {$sibling eq ""} {
        error "[$sram getName]: every leaf of its read captures hangs on a full parent"
    }

    # New leaf, the size of the captures' leaves, driving the clock pins
    set name [string map {. _} [$sram getName]]$suffix
    set buffer [odb::dbInst_create $block [$sibling getMaster] ${name}_clock_leaf]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set old [[lindex $clock_pins 0] getNet]
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $net
    }

    # A leaf left with nothing to drive goes
    if {[fanout_of $old] == 0} {
        set orphan [driver_of $old]
        if {$orphan ne "" && ![[$orphan getMaster] isBlock]} {
            odb::dbInst_destroy $orphan
        }
        odb::dbNet_destroy $old
    }
}

foreach sram $srams {
    set write_pins {}
    set read_pins {}
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match *_CLK $pin] || [string match *BIST* $pin] || [$iterm getNet] eq "NULL"} continue
        if {$pin eq "B_CLK" || [string match *_1P_* [[$sram getMaster] getName]]} {
            lappend read_pins $iterm
        } else {
            lappend write_pins $iterm
        }
    }
    if {![llength $write_pins] && ![llength $read_pins]} {
        error "[$sram getName] has no connected clock pin"
    }
    if {[llength $write_pins]} {
        sram_clock_leaf $sram $write_pins 0 ""
    }
    if {[llength $read_pins]} {
        sram_clock_leaf $sram $read_pins 1 _read
    }
    incr moved
}
puts "sram clocks: $moved SRAMs on leaves of their own, $leading read ports a level above their captures' leaves"
