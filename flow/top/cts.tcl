# Clock trees of clk and pclk, then setup and hold repair at the slow and fast corners

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/../hold_loads.tcl
read_db $::env(RESULTS)/6_placed.odb
read_sdc $::env(SDC)
define_corner_scenes
corner_wire_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
estimate_parasitics -placement

# Trees
# A tile's clock pin is a sink that stands for the tree inside the tile, and the builder takes
# that tree's delay from the tile's view (max_clock_tree_path). So the top's registers and SRAMs
# line up with the tiles' registers, not with their pins, and the trunk reaches the tile pins
# earlier by the tile's own insertion. Leaves drive eight sinks at most for the kit's fanout
# limit, and no skew is spent on timing.
build_clock_tree 0.15 -sink_clustering_size 8
source [file dirname [info script]]/sram_clocks.tcl

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures $::env(REPORTS)/7_tree_clock.txt
report_stage 7_tree

# Setup with room for the routed wires, then hold at both corners
# The SRAM data and mask inputs need about 0.9 ns of hold, and extraction takes up to 0.04 ns of it.
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
hold_to_loads 30 $::hold_load_ports
detailed_placement
check_placement -verbose

# Supplies of the tree and repair cells
global_connect

estimate_parasitics -placement
report_clock_figures $::env(REPORTS)/7_cts_clock.txt
report_stage 7_cts

write_db $::env(RESULTS)/7_cts.odb
write_def $::env(RESULTS)/7_cts.def
