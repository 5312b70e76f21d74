# ECO on the routed tile, in every sign-off mode at both corners

source flow/tile/common.tcl
source flow/eco.tcl
read_liberty $::env(LIB_FAST)
read_db $tile_dir/11_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Each mode and corner a scene of its own, with the port budgets from the extracted tree
set scenes {}
foreach mode $::eco_modes {
    foreach corner {slow fast} {
        lappend scenes ${mode}_$corner constraints/dentil_tile_$mode.sdc $::env(LIB_[string toupper $corner])
    }
}
define_scene_modes $scenes
extract_corners
read_port_budgets
set_dont_touch [get_cells input*]

set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3-Metal4 0.15
eco_stage tile $tile_dir $tile_dir/reports 11_route 11_1_eco Metal4 0.02
