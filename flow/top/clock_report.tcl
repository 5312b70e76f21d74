# Clock arrivals at every sink of clk, by corner

proc range_of {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end]
}

# Arrivals include the 5% early and late derates: the earliest is the min arrival and the latest
# the max arrival, each of the rising edge.
proc report_clock_figures {file} {
    set report [open $file w]
    foreach corner {slow fast} {
        set tile_pins {}
        set flops {}
        set srams {}
        foreach pin [all_registers -clock clk -clock_pins] {
            set name [get_full_name $pin]
            set master [get_property [get_cells -of_objects $pin] ref_name]
            with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> min max]} {
                error "no rising clk arrival at $name in $corner"
            }
            dict set arrival $name [list $min $max]
            if {$master eq "dentil_tile"} {
                lappend tile_pins $name
            } else {
                lappend [expr {[string match RM_IHPSG13_* $master] ? "srams" : "flops"}] $name
            }
        }

        puts $report "== $corner"
        puts $report [format "%-40s %8s %8s" sink early late]
        set previous ""
        set adjacent 0.0
        foreach name [lsort $tile_pins] {
            lassign [dict get $arrival $name] min max
            puts $report [format "%-40s %8.3f %8.3f" $name $min $max]
            if {$previous ne ""} {
                set adjacent [expr {max($adjacent, abs($max - $previous))}]
            }
            set previous $max
        }
        foreach {label names} [list "top registers" $flops "SRAM clock pins" $srams] {
            set mins {}
            set maxs {}
            foreach name $names {
                lassign [dict get $arrival $name] min max
                lappend mins $min
                lappend maxs $max
            }
            puts $report [format "%-40s %8.3f %8.3f  (%d pins)" $label \
                [lindex [range_of $mins] 0] [lindex [range_of $maxs] 1] [llength $names]]
        }

        # Read captures against the clock of the SRAM that feeds them
        set capture_skew 0.0
        foreach sram $srams {
            set instance [get_cells -of_objects [get_pins $sram]]
            lassign [dict get $arrival $sram] - sram_late
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                if {![string match *DOUT* [get_name $output]]} continue
                foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
                    set flop [get_full_name [get_cells -of_objects $load]]/CLK
                    if {![dict exists $arrival $flop]} continue
                    lassign [dict get $arrival $flop] - flop_late
                    set capture_skew [expr {max($capture_skew, abs($flop_late - $sram_late))}]
                }
            }
        }

        # Over the whole block, with the tree inside each tile as its view gives it
        with_output_to_variable text {report_clock_latency -include_internal_latency -scenes $corner \
            -clocks clk -digits 3}
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> first last]} {
            error "no rising latency of clk in $corner"
        }
        puts $report [format "adjacent tile clock pins, largest difference   %6.3f" $adjacent]
        puts $report [format "read captures against their SRAM, largest      %6.3f" $capture_skew]
        puts $report [format "insertion, latest sink, tile registers too     %6.3f" $last]
        puts $report [format "spread over the block, tile registers too      %6.3f" [expr {$last - $first}]]
        puts $report $text
    }
    close $report
}
