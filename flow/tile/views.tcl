# Timing view of the routed tile at one corner, with its clock tree and that corner's extracted wires

source flow/tile/common.tcl
open_stage $::env(TILE_STAGE)
read_spef $tile_dir/final/${tile_top}_$tile_corner.spef
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${tile_top}_$tile_corner -cell_name $tile_top \
    $tile_dir/views/${tile_top}_$tile_corner.lib
