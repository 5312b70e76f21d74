# A hand-off timing view read back in the timer, as one cell with the ports of the level's netlist

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
read_liberty $::env(HANDOFF_FOLDER)/${level}_$corner.lib
read_verilog $::env(HANDOFF_PLACE)
link_design ${level}_in_place

# Clocks of the level, asynchronous to each other, clk at the grade's period
set clocks {}
foreach {name period} [list clk $::env(HANDOFF_PERIOD) pclk 20.0] {
    if {[llength [get_ports -quiet $name]]} {
        create_clock -name $name -period $period [get_ports $name]
        lappend clocks -group $name
    }
}
if {[llength $clocks] > 2} {
    set_clock_groups -asynchronous {*}$clocks
}
set data_inputs [get_ports -filter "direction == input && name != clk && name != pclk"]
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Every clock reaches the view's registers through its tree delay
# Only paths from the data inputs show it: a clock-to-output arc already holds the tree, and the
# derivative's top has its worst path to a scan output.
set checked 0
foreach clock [all_clocks] {
    with_output_to_variable text [list report_checks -path_delay max -from $data_inputs -to $clock]
    puts $text
    if {![regexp {macro clock tree delay} $text]} {
        puts "no clock tree delay on [get_name $clock]"
    } else {
        incr checked
    }
}
with_output_to_variable setup { check_setup -verbose }
if {[string trim $setup] ne ""} {
    puts $setup
}

puts [format "%s %s view at %s ns: %d pins, %d of %d clocks with a tree delay, setup %.3f ns, hold %.3f ns" \
    $level $corner $::env(HANDOFF_PERIOD) [llength [get_pins u_block/*]] $checked [llength [all_clocks]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$checked != [llength [all_clocks]] || [string trim $setup] ne ""} {
    puts "FAIL $level $corner view at $::env(HANDOFF_PERIOD) ns"
    exit 1
}
