# Clock arrival at every register and SRAM clock pin of the block, flat across the tiles

source [file join [file dirname [info script]] flat_design.tcl]

# Limits in ns, the same at both corners
# An environment variable CLOCK_LIMIT_<NAME> can lower one of them, for a test of this script.
set limits {
    insertion    5.1
    skew         0.7
    tile_pin     2.8
    tile_tree    1.8
    tile_skew    0.2
    adjacent     0.15
    sram_capture 0.3
}

# Planned lead of an SRAM's read clock over its read captures (doc/plan.rst, SRAM read capture),
# from which a capture's spread is counted: 0.25 ns for a buffer, 0.1 ns for a configuration SRAM
set sram_lead {2P 0.25 1P 0.1}
foreach {name value} $limits {
    set variable CLOCK_LIMIT_[string toupper $name]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set lowered $::env($variable)
        if {![string is double -strict $lowered] || $lowered > $value} {
            fail "$variable=$lowered, a limit can only be lowered (from $value)"
        }
        dict set limits $name $lowered
        lappend flat_notes "limit $name lowered to $lowered by $variable"
    }
}

unset_timing_derate

# Clock sinks
# Limits are judged on the late rising arrival at each clock pin. The early arrival is kept beside
# it, because the timer's early wires are lighter even without derates. Both count from the clock
# edge at the port, so the SDC's driving cell on the clock port is included.
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_pins [get_full_name $pin] 1
}
set sinks {}
set sink_of {}
set unclocked {}
set doubled {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [get_property $pin instance]
    if {[get_property $instance is_memory]} {
        set kind sram
    } elseif {[dict exists $latch_pins $name]} {
        set kind latch
    } else {
        set kind flop
    }
    set part [part_of $name]
    dict lappend sink_of [get_full_name $instance] $name
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[llength $clocks] == 0 || ![string is double -strict $late] || abs($late) > 1e6
        || ![string is double -strict $early] || abs($early) > 1e6} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        lappend doubled "$name ([join $clocks {, }])"
        continue
    }
    dict set sinks $name [list $kind $part [lindex $clocks 0] $late $early]
}

# Every flop and memory of the netlist must have been found
set missed {}
foreach instance [get_cells -hier -filter "is_sequential==1"] {
    if {[get_property $instance is_clock_gate]} continue
    if {![dict exists $sink_of [get_full_name $instance]]} {
        lappend missed [get_full_name $instance]
    }
}
foreach instance [get_cells -hier -filter "is_memory==1"] {
    if {![dict exists $sink_of [get_full_name $instance]]} {
        lappend missed [get_full_name $instance]
    }
}

# Per-pin arrivals
set table [open $checks_dir/clock_$corner.tsv w]
puts $table "pin\tkind\tpart\tclock\tlate_ns\tearly_ns"
dict for {name sink} $sinks {
    lassign $sink kind part clock late early
    puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" $name $kind $part $clock $late $early]
}
close $table

# Statistics and limits
set rows {}
set violations 0
proc judge {check value limit} {
    set result [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
        incr ::violations
    }
    lappend ::rows [format "%-44s %9.3f %9.3f  %s" $check $value $limit $result]
}

proc arrivals {filter {which late}} {
    set values {}
    dict for {name sink} $::sinks {
        lassign $sink kind part clock late early
        if {[{*}$filter $kind $part $clock]} {
            lappend values [set $which]
        }
    }
    return $values
}

proc spread {values} {
    if {![llength $values]} {
        fail "no clock sinks in a group that must have them"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

proc of_clock {wanted kind part clock} { expr {$clock eq $wanted} }
proc of_part {wanted kind part clock} { expr {$part eq $wanted && $kind ne "sram" && $clock eq "clk"} }

set report {}
lappend report "Clock arrival at every register and SRAM clock pin of $flat_top, corner $corner"
lappend report "Measure: late rising arrival (get_property arrival_max_rise) through the propagated clock network, no derates."
lappend report "The early arrival (arrival_min_rise) is shown as the earliest early arrival and its spread to the latest late one."
foreach note $flat_notes {
    lappend report $note
}
lappend report ""

# Whole block, each clock
lappend report [format "%-8s %7s %9s %9s %9s %9s %11s %11s" clock sinks min max mean skew "early min" "early-late"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set values [arrivals [list of_clock $clock]]
    if {![llength $values]} {
        fail "clock $clock reaches no register"
    }
    lassign [spread $values] count low high mean skew
    set earliest [tcl::mathfunc::min {*}[arrivals [list of_clock $clock] early]]
    lappend report [format "%-8s %7d %9.3f %9.3f %9.3f %9.3f %11.3f %11.3f" $clock $count $low $high $mean $skew \
        $earliest [expr {$high - $earliest}]]
    judge "$clock insertion, worst register or SRAM" $high [dict get $limits insertion]
    judge "$clock skew across the block" $skew [dict get $limits skew]
}
lappend report ""

# Tiles
# A tile's clock pin has no timing node of its own in the flat design, so its arrival is taken at
# the cells that the pin drives inside the tile (the root of the tile's tree).
lappend report [format "%-9s %7s %9s %9s %9s %9s %9s" tile flops pin min max tree skew]
set pins {}
foreach tile $tiles {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
        if {[string match $tile/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
            lappend entry [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $entry]} {
        fail "the clock pin of $tile drives nothing"
    }
    set pin_arrival [tcl::mathfunc::max {*}$entry]
    dict set pins $tile $pin_arrival
    lassign [spread [arrivals [list of_part $tile]]] count low high mean skew
    set tree [expr {$high - $pin_arrival}]
    lappend report [format "%-9s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $tile $count $pin_arrival $low $high $tree $skew]
    judge "$tile clock pin arrival" $pin_arrival [dict get $limits tile_pin]
    judge "$tile tree, pin to worst register" $tree [dict get $limits tile_tree]
    judge "$tile skew inside the tile" $skew [dict get $limits tile_skew]
}
set counts [lsort -unique [lmap tile $tiles {llength [arrivals [list of_part $tile]]}]]
if {[llength $counts] != 1} {
    fail "the tiles have different numbers of clocked registers: $counts"
}
lappend report ""

lappend report "Adjacent tile clock pins"
for {set k 0} {$k < [llength $tiles] - 1} {incr k} {
    set west [lindex $tiles $k]
    set east [lindex $tiles [expr {$k + 1}]]
    set difference [expr {abs([dict get $pins $east] - [dict get $pins $west])}]
    lappend report [format "  %d-%d %9.3f" $k [expr {$k + 1}] $difference]
    judge "tile pins $k-[expr {$k + 1}] difference" $difference [dict get $limits adjacent]
}
lappend report ""

# SRAMs and their read capture registers
# The capture registers are found by tracing the read data pins forward to register data pins.
lappend report "Read captures are counted from the planned lead of the SRAM's read clock, [dict get $sram_lead 2P] ns for a buffer and [dict get $sram_lead 1P] ns for a configuration SRAM."
lappend report [format "%-28s %-6s %9s %8s %9s %9s %9s" sram clock arrival capture low high spread]
foreach instance [lsort [lmap cell [get_cells -hier -filter "is_memory==1"] {get_full_name $cell}]] {
    set cell [get_cells $instance]
    set master [get_property $cell ref_name]
    if {[string match *_2P_* $master]} {
        set port B
        set lead [dict get $sram_lead 2P]
    } elseif {[string match *_1P_* $master]} {
        set port A
        set lead [dict get $sram_lead 1P]
    } else {
        fail "unknown memory $master at $instance"
    }
    set clock_pin $instance/${port}_CLK
    if {![dict exists $sinks $clock_pin]} {
        fail "$clock_pin is not a clocked sink"
    }
    set sram_arrival [lindex [dict get $sinks $clock_pin] 3]
    set read_data {}
    foreach pin [get_pins -of_objects $cell] {
        if {[string match ${port}_DOUT* [get_property $pin name]]} {
            lappend read_data $pin
        }
    }
    set capture {}
    foreach end [get_fanout -from $read_data -endpoints_only] {
        set owner [get_property $end instance]
        if {![get_property $owner is_sequential] || [get_property $owner is_memory]} continue
        foreach clock_sink [dict get $sink_of [get_full_name $owner]] {
            if {[dict exists $sinks $clock_sink]} {
                dict set capture $clock_sink [expr {[lindex [dict get $sinks $clock_sink] 3] - $sram_arrival}]
            } else {
                fail "capture register $clock_sink of $instance has no clock arrival"
            }
        }
    }
    if {![dict size $capture]} {
        fail "no read capture register found behind $instance ${port}_DOUT"
    }
    set offsets [dict values $capture]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set worst [expr {max(abs($low - $lead), abs($high - $lead))}]
    lappend report [format "%-28s %-6s %9.3f %8d %9.3f %9.3f %9.3f" $instance ${port}_CLK $sram_arrival \
        [dict size $capture] $low $high $worst]
    judge "$instance read capture spread" $worst [dict get $limits sram_capture]
}
lappend report ""

# The top's own registers
lassign [spread [arrivals [list of_part top]]] count low high mean skew
lappend report [format "Top registers on clk (SRAMs aside): %d, arrival %.3f to %.3f, mean %.3f, skew %.3f" $count $low $high $mean $skew]
lappend report ""

# Unclocked and doubly clocked sinks, and sequential cells the search missed
foreach {label names} [list "no clock arrival" $unclocked "more than one clock" $doubled \
                           "sequential cell without a clock pin found" $missed] {
    if {[llength $names]} {
        incr violations [llength $names]
        lappend report "FAIL: [llength $names] with $label, first: [join [lrange $names 0 9] {, }]"
    }
}

lappend report [format "%-44s %9s %9s  %s" check ns limit result]
set report [concat $report $rows]
lappend report ""
lappend report "Clock sinks: [dict size $sinks] clocked, [llength $unclocked] unclocked, per-pin arrivals in $checks_dir/clock_$corner.tsv"
if {$violations} {
    lappend report "clock report $corner: FAIL ($violations)"
} else {
    lappend report "clock report $corner: PASS"
}

set output [open $checks_dir/clock_$corner.txt w]
puts $output [join $report \n]
close $output
puts [join $report \n]
exit [expr {$violations ? 1 : 0}]
