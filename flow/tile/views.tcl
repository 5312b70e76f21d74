# Timing view of the placed tile at one corner

source flow/tile/common.tcl
open_stage 8_placed
estimate_parasitics -placement

write_timing_model -library_name ${tile_top}_$tile_corner -cell_name $tile_top \
    $tile_dir/views/${tile_top}_$tile_corner.lib
