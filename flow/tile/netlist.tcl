# Placed netlist of the tile, for the equivalence check

source flow/tile/common.tcl
read_db $tile_dir/8_placed.odb
write_verilog $tile_dir/8_placed.v
