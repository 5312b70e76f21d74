# Constraints of one mode at one corner as integration reads them: every object named, no file
# sourced, and each port budget written out against the clock edge at the block's clock port

source [file join [file dirname [info script]] level.tcl]
set mode_sdc $::env(HANDOFF_MODE_SDC)
set out $::env(HANDOFF_OUT)
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Mean clock arrival at the registers, for the header
set arrival {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set arrival $name [mean_clock_arrival $name]
}

# The reference register's own clock arrival, late and early, as the timer counts a budget with a
# reference pin: a maximum delay from its late arrival and a minimum delay from its early one.
# Budgets written from the midway arrival differ from sign-off's by half the derates' spread (0.105 ns
# on the tile at the slow corner): stricter at the outputs and looser at the inputs, on both sides.
proc reference_pin_arrival {pin side} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising arrival of a clock at $pin:\n$text"
    }
    return [expr {$side eq "max" ? $late : $early}]
}

set raw $out.raw
write_sdc -digits 4 $raw

# Port delays against a reference register become plain delays from the clock port: the reference
# register's arrival on the delay's side is added to an input's budget and taken from an output's.
set pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set input [open $raw]
set lines [split [read $input] "\n"]
close $input
set body {}
set rewritten 0
set references {}
foreach line $lines {
    if {[regexp $pattern $line -> command kind value clock before pin after]} {
        if {![regexp -- {-(max|min)} "$before $after" -> side]} {
            error "no -max or -min in: $line"
        }
        set reference [reference_pin_arrival [get_pins $pin] $side]
        dict set references $clock pin $pin
        dict set references $clock $side $reference
        set value [expr {$kind eq "input" ? $value + $reference : $value - $reference}]
        set line [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command $value $clock $before $after]
        incr rewritten
    }
    if {[regexp {reference_pin|source |at_mean_arrival} $line]} {
        error "left in the written constraints: $line"
    }

    # The writer's own header names the tool and the library files, which the chip team has no use for
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    lappend body $line
}

set output [open $out w]
set mode [lindex [split [file rootname [file tail $mode_sdc]] _] end]
puts $output [format "# %s, %s mode at the %s corner, %s MHz grade: clk period %.2f ns in this mode" $level $mode \
    $corner $::env(HANDOFF_GRADE) [get_property [get_clocks clk] period]]
puts $output "# Written by the timer from the block's own constraints on the routed database. Port delays"
puts $output "# count from the clock edge at the block's clock port: the clock arrival at the reference"
puts $output "# register (the one nearest the mean arrival at the registers) is added to each input budget"
puts $output "# and taken from each output budget, its late arrival for maximum delays and its early arrival"
puts $output "# for minimum delays, as the timer counts a budget against that register."
dict for {clock time} $arrival {
    puts $output [format "#   mean arrival of %s: %.4f ns" $clock $time]
}
dict for {clock reference} $references {
    puts $output [format "#   reference register of %s: %s, late %.4f ns, early %.4f ns" $clock \
        [dict get $reference pin] [dict get $reference max] [dict get $reference min]]
}
puts $output [join $body "\n"]
close $output
file delete $raw
puts "$out: $rewritten port delays rewritten"
