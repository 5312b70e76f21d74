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
