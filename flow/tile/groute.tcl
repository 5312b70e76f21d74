# Global route on Metal1 to Metal4 with antenna repair, timed at the slow and fast corners

source flow/tile/common.tcl
read_liberty $::env(LIB_FAST)
open_stage 9_cts
define_scene_modes [list slow $::env(TILE_SDC) $::env(LIB_SLOW) fast $::env(TILE_SDC) $::env(LIB_FAST)]
corner_wire_rc

# Capacity kept back where the cells' pins crowd Metal2
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3-Metal4 0.15
# The routes are kept with their overflow, so that the stage records where the tile is short of tracks
global_route -congestion_report_file $tile_dir/reports/10_congestion.rpt -verbose -allow_congestion

# Repair on the routed wires, with the port budgets from the routed tree
# Detours around the crowded Metal3 load some gates far beyond their placement estimate
estimate_parasitics -global_routing
read_port_budgets
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
hold_behind_feedthrough
hold_to_loads 30
detailed_placement
global_route -end_incremental -congestion_report_file $tile_dir/reports/10_congestion_repaired.rpt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas
check_placement -verbose

estimate_parasitics -global_routing
# Clock and worst paths by corner
set report [open $tile_dir/reports/10_groute_corners.txt w]
foreach scene {slow fast} {
    puts $report "== $scene"
    foreach command [list \
        "report_clock_latency -scenes $scene -digits 3" \
        "report_checks -path_delay max -scenes $scene -digits 3 -format end" \
        "report_checks -path_delay min -scenes $scene -digits 3 -format end" \
        "report_checks -path_delay max -scenes $scene -digits 3 -fields {fanout cap slew}"] {
        with_output_to_variable text $command
        puts $report $text
    }
}
close $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

# Supplies of the diodes
global_connect

save_stage 10_groute
