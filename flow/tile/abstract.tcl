# Abstract view of the tile for the top

source flow/tile/common.tcl
open_stage $::env(TILE_STAGE)

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
