# Detailed route on Metal1 to Metal4, repair on extracted wires, fill

source flow/tile/common.tcl
read_liberty $::env(LIB_FAST)
open_stage 10_groute
define_scene_modes [list slow $::env(TILE_SDC) $::env(LIB_SLOW) fast $::env(TILE_SDC) $::env(LIB_FAST)]
corner_wire_rc
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

# Guides, as the global route stage left them
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3-Metal4 0.15
global_route -allow_congestion

# The global route reads overflow on Metal3, but the detailed router finds room beside the tracks
route_in_detail $::env(TILE_ROUTE_SECONDS) -output_drc $tile_dir/reports/11_route_drc.rpt -verbose 1

# Setup and hold on extracted wires, at both corners, with the port budgets from the routed tree
# The repair reads nominal wires at both corners, and larger setup margins only ended its rounds sooner.
# Hold keeps 0.03 ns in hand here: with 0.05 ns the repair undid a round that took the kit's setup
# from -0.202 to -0.114 ns because it left hold at 0.043 ns; the ECO repairs hold at every corner.
extract_corners
read_port_budgets
set_dont_touch [get_cells input*]
repair_on_extracted_wires 0.05 0.03 $rules

# Rings of wire left by the router; one that stays is no open, and the layout check lists it
puts "rings or markers left: [open_wire_rings]"

# Fill, no decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas
check_route_rules $tile_dir/reports/11_route_drc.rpt

# Timing on each corner's extraction, with the port budgets taken again from the extracted tree
extract_corners $tile_dir/11_route
read_port_budgets
set report [open $tile_dir/reports/11_route_corners.txt w]
foreach scene {slow fast} {
    puts $report "== $scene"
    foreach command [list \
        "report_clock_latency -scenes $scene -digits 3" \
        "report_checks -path_delay max -scenes $scene -digits 3 -format end -group_path_count 5" \
        "report_checks -path_delay min -scenes $scene -digits 3 -format end -group_path_count 5" \
        "report_checks -path_delay max -scenes $scene -digits 3 -fields {fanout cap slew}"] {
        with_output_to_variable text $command
        puts $report $text
    }
}
close $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 11_route
