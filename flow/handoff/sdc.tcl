# Constraints of one mode at one corner as integration reads them: every object named, no file
# sourced, and each port budget written out against the clock edge at the block's clock port

source [file join [file dirname [info script]] level.tcl]
set mode_sdc $::env(HANDOFF_MODE_SDC)
set out $::env(HANDOFF_OUT)
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Mean clock arrival at the registers, midway between early and late, which the budgets count from
set arrival {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set arrival $name [mean_clock_arrival $name]
}

set raw $out.raw
write_sdc -digits 4 $raw

# Port delays against a reference register become plain delays from the clock port: the mean
# arrival is added to an input's budget and taken from an output's.
set pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$}
set input [open $raw]
set lines [split [read $input] "\n"]
close $input
set body {}
set rewritten 0
foreach line $lines {
    if {[regexp $pattern $line -> command kind value clock before after]} {
        set mean [dict get $arrival $clock]
        set value [expr {$kind eq "input" ? $value + $mean : $value - $mean}]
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
puts $output "# $level, $mode mode at the $corner corner"
puts $output "# Written by the timer from the block's own constraints on the routed database. Port delays"
puts $output "# count from the clock edge at the block's clock port: the mean clock arrival at the registers"
puts $output "# is added to each input budget and taken from each output budget."
dict for {clock time} $arrival {
    puts $output [format "#   mean arrival of %s: %.4f ns" $clock $time]
}
puts $output [join $body "\n"]
close $output
file delete $raw
puts "$out: $rewritten port delays rewritten"
