# Tile setup paths under a slack bound, by class, with where the worst of each class spends its time

source flow/tile/common.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        exit 1
    }
    return $::env($name)
}

set stage [setting CLASS_STAGE]
set wires [setting CLASS_WIRES]
set output [setting CLASS_OUTPUT]
set bound [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0.2}]

open_stage $stage
define_scene_modes [list slow $::env(TILE_SDC) $::env(LIB_SLOW)]

# Wires: a SPEF file of the slow corner, or the stage's own estimate
if {$wires eq "placement" || $wires eq "global_routing"} {
    corner_wire_rc
    if {$wires eq "global_routing"} {
        set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
        set_global_routing_layer_adjustment Metal2 0.50
        set_global_routing_layer_adjustment Metal3-Metal4 0.15
        global_route -allow_congestion
    }
    estimate_parasitics -$wires
} else {
    read_spef -corner slow $wires
}
read_port_budgets

# Class of a path by its ends and cells
set band_ports {config_data* config_valid stall ctx_sel* column_active bist_en bist_capture bist_pattern*
    bist_inject* col_id* rst_n scan_in*}
proc path_class {start end} {
    set start_port [expr {[get_ports -quiet $start] ne ""}]
    set end_port [expr {[get_ports -quiet $end] ne ""}]
    if {$end_port && [string match bist_signature* $end]} { return "signature port" }
    if {$start_port} {
        foreach pattern $::band_ports {
            if {[string match $pattern $start]} { return "band port" }
        }
    }
    if {$start_port || $end_port} { return "link and feedthrough port" }
    if {[regexp {operand_[ab]\[} $start] && [regexp {\.product\[} $end]} { return "multiplier S0 to S1" }
    if {[regexp {\.accumulator\[} $end]} { return "accumulate S1 to S2" }
    if {[regexp {\.(out_east|out_west|out_north|out_south|register_file)\[} $end]} { return "round and switch S2 to S3" }
    if {[regexp {\.(operand_[ab])\[} $end]} { return "operand select into S0" }
    return "other register"
}

# Delay of one path by kind: the start's arrival (clock and clock to output), logic cells, delay
# cells and wires, with the longest wire between two pins
proc path_parts {path_end} {
    set parts [dict create start 0.0 cells 0.0 delay_cells 0.0 delay_cell_count 0 wires 0.0 stages 0 \
        longest_wire_um 0.0]
    set block [ord::get_db_block]
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq ""} {
            dict set parts start $arrival
        } else {
            set step [expr {$arrival - [lindex $previous 1]}]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [get_property $pin direction] eq "output"} {
                if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
                    dict set parts delay_cells [expr {[dict get $parts delay_cells] + $step}]
                    dict incr parts delay_cell_count
                } else {
                    dict set parts cells [expr {[dict get $parts cells] + $step}]
                    dict incr parts stages
                }
            } else {
                dict set parts wires [expr {[dict get $parts wires] + $step}]
                set distance [pin_distance $block [lindex $previous 0] $pin]
                if {$distance > [dict get $parts longest_wire_um]} {
                    dict set parts longest_wire_um $distance
                }
            }
        }
        set previous [list $pin $arrival]
    }
    return $parts
}

# Manhattan distance between two pins' instances or ports, in microns
proc pin_location {block pin} {
    set name [get_full_name $pin]
    set term [$block findITerm $name]
    if {$term ne "NULL"} {
        lassign [[$term getInst] getLocation] x y
        return [list $x $y]
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    return {}
}
proc pin_distance {block from to} {
    set a [pin_location $block $from]
    set b [pin_location $block $to]
    if {![llength $a] || ![llength $b]} { return 0.0 }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($units)}
}

# Every endpoint under the bound, worst path each
set ends [find_timing_paths -path_delay max -slack_max $bound -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
set classes {}
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [path_class [regsub {/[A-Z]+$} $start ""] $end]
    set parts [path_parts $path_end]
    if {[dict get $parts delay_cell_count] > 0} {
        dict lappend classes "carries hold repair" [list $slack $start $end $parts]
    }
    dict lappend classes $class [list $slack $start $end $parts]
}

set file [open $output w]
puts $file "# stage $stage, wires $wires, library [file tail [file dirname $::env(LIB_SLOW)]]/[file tail $::env(LIB_SLOW)]"
puts $file "# endpoints under $bound ns: [llength $ends], worst slack [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]"
puts $file [join {class endpoints worst_ns start end start_arrival_ns cells_ns stages delay_cells_ns delay_cells wires_ns longest_wire_um} "\t"]
foreach class [lsort [dict keys $classes]] {
    set paths [lsort -real -index 0 [dict get $classes $class]]
    lassign [lindex $paths 0] slack start end parts
    puts $file [join [list $class [llength $paths] [format %.3f $slack] $start $end \
        [format %.3f [dict get $parts start]] [format %.3f [dict get $parts cells]] [dict get $parts stages] \
        [format %.3f [dict get $parts delay_cells]] [dict get $parts delay_cell_count] \
        [format %.3f [dict get $parts wires]] [format %.1f [dict get $parts longest_wire_um]]] "\t"]
}
close $file
puts "wrote $output: [llength $ends] endpoints under $bound ns"
