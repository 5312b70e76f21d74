# Hold repair's cells on setup paths under a slack bound, at the slow corner

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "error: $name is not set"
    exit 1
}

set level [setting DELAY_LEVEL]
set database [setting DELAY_DB]
set wires [setting DELAY_SPEF]
set output [setting DELAY_OUTPUT]
set bound [setting DELAY_SLACK_MAX 0.2]

# Each level as its own checks read it
if {$level eq "tile"} {
    source flow/tile/common.tcl
    read_db $database
    define_scene_modes [list slow $::env(TILE_SDC) $::env(LIB_SLOW)]
    read_spef -corner slow $wires
    read_port_budgets
} elseif {$level eq "top"} {
    source flow/top/views.tcl
    source flow/top/corners.tcl
    read_db $database
    define_corner_scenes
    read_spef -corner slow $wires
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} else {
    puts "error: DELAY_LEVEL is tile or top, not $level"
    exit 1
}

proc is_delay_cell {cell} {
    expr {[string match sg13g2_dlygate* [get_property $cell ref_name]] ||
          [regexp {^hold[0-9]+$} [get_full_name $cell]]}
}

set ends [find_timing_paths -path_delay max -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
set carrying 0
set file [open $output w]
puts $file "# $level [file tail $database], wires [file tail $wires], period [get_property [get_clocks clk] period] ns, [file tail $::env(LIB_SLOW)]"
puts $file [join {slack_ns start end delay_cells delay_cells_ns names} "\t"]
foreach path_end $ends {
    set count 0
    set delay 0.0
    set names {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$previous ne "" && $cell ne "" && [get_property $pin direction] eq "output" && [is_delay_cell $cell]} {
            incr count
            set delay [expr {$delay + $arrival - $previous}]
            lappend names [get_full_name $cell]
        }
        set previous $arrival
    }
    if {$count == 0} continue
    incr carrying
    puts $file [join [list [format %.3f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] $count [format %.3f $delay] [join $names ,]] "\t"]
}
puts $file "# endpoints under $bound ns: [llength $ends], of them carrying hold repair's cells: $carrying"
close $file
puts "wrote $output: [llength $ends] endpoints under $bound ns, $carrying carrying hold repair's cells"
