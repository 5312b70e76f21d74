# Clock tree, then setup and hold repair at the slow and fast corners

source flow/tile/common.tcl
read_liberty $::env(LIB_FAST)
open_stage 8_placed
define_scene_modes [list slow $::env(TILE_SDC) $::env(LIB_SLOW) fast $::env(TILE_SDC) $::env(LIB_FAST)]
corner_wire_rc
estimate_parasitics -placement

# Tree within the tile's budget
# Leaves of eight for the kit's fanout limit. The bound on skew keeps the builder from spending
# skew on timing; 50 ps of the 0.2 ns budget stay for the routed wires.
build_clock_tree 0.15 -sink_clustering_size 8

# Port budgets follow the tree
read_port_budgets
estimate_parasitics -placement

# Port drivers sized for their wires
# Placement leaves an output's buffer beside its source, so that most of them drive a wire across
# the tile, and the repairs left them at sg13g2_buf_1 where the port paths met the flow's margins.
# Each output's buffer, and a register that feeds one, gets the smallest size of its kind that
# drives at most 20 fF for each unit of drive. A cell is never made smaller, and the slices'
# registers, which are placed firm, keep their size.
set load_per_drive 0.020
proc size_for_load {cell kind sizes} {
    if {![regexp "^${kind}_(\[0-9\]+)\$" [get_property $cell ref_name] - size] ||
        [[[ord::get_db_block] findInst [get_full_name $cell]] getPlacementStatus] eq "FIRM"} {
        return
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    with_output_to_variable text [list report_net -scene slow -digits 6 [get_nets -of_objects $output]]
    set number {[0-9.]+(?:[eE][+-]?[0-9]+)?}
    if {![regexp "Total capacitance: ($number)(?:-($number))?" $text - low high]} {
        error "no load of [get_full_name $output] in: $text"
    }
    set load [expr {$high eq "" ? $low : max($low, $high)}]
    set wanted [lindex $sizes end]
    foreach candidate $sizes {
        if {$load <= $candidate * $::load_per_drive} {
            set wanted $candidate
            break
        }
    }
    if {$wanted > $size} {
        replace_cell $cell ${kind}_$wanted
        puts [format "port driver %s: %s_%d for %.1f fF" [get_full_name $cell] $kind $wanted [expr {$load * 1000}]]
    }
}
set output_buffers {}
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    lappend output_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $port]] \
        -filter "direction == output"]]
}
foreach cell $output_buffers {
    size_for_load $cell sg13g2_buf {1 2 4 8 16}
}
estimate_parasitics -placement
foreach cell $output_buffers {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} continue
    set source [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    size_for_load [get_cells -of_objects $source] sg13g2_sdfrbpq {1 2}
}
estimate_parasitics -placement

# Feedthrough input buffers sized for their loads too
# Hold repair's cells now go behind the branch to the operand select (flow/hold_loads.tcl), so a
# faster feedthrough no longer takes padding on its own path. At 6.06 ns two sg13g2_buf_1 left the
# feedthrough 0.16 ns over its share of the bypass hop.
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $port]] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {![string match input* [get_full_name $cell]]} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set feeds_output 0
        foreach next [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[string match output* [get_full_name [get_cells -of_objects $next]]]} { set feeds_output 1 }
        }
        if {$feeds_output} {
            size_for_load $cell sg13g2_buf {1 2 4 8 16}
        }
    }
}
estimate_parasitics -placement

# The later repairs took 243 of the 259 sized buffers back down, most to sg13g2_buf_1, where their
# paths had slack, so the outputs' buffers are kept as they are from here on, like the inputs' below.
set_dont_touch $output_buffers

# Clock and worst paths by corner
proc report_corners {stage} {
    set report [open $::tile_dir/reports/${stage}_corners.txt w]
    foreach scene {slow fast} {
        puts $report "== $scene"
        foreach command [list \
            "report_clock_latency -scenes $scene -digits 3" \
            "report_clock_skew -scenes $scene -digits 3" \
            "report_clock_skew -hold -scenes $scene -digits 3" \
            "report_checks -path_delay max -scenes $scene -digits 3 -format end" \
            "report_checks -path_delay min -scenes $scene -digits 3 -format end"] {
            with_output_to_variable text $command
            puts $report $text
        }
    }
    close $report
}
report_corners 9_tree

# Setup repair with room for the routed wires, then hold at both corners
# The port buffers stay as they are. Hold repair would otherwise turn them into delay cells, and
# legalizing moves them to their ports, so that a weak cell drives the wire across the tile.
set_dont_touch [get_cells input*]
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
hold_behind_feedthrough
hold_to_loads 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 9_cts
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Supplies of the tree and repair cells
global_connect

save_stage 9_cts
