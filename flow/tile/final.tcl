# Routed tile for sign-off and the top: netlist, DEF and parasitics

source flow/tile/common.tcl
open_stage 11_1_eco

file mkdir $tile_dir/final
write_def $tile_dir/final/$tile_top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $tile_dir/final/$tile_top.v

# Parasitics of the slow, typical and fast corners
extract_corners $tile_dir/final/$tile_top
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
