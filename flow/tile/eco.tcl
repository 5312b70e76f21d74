# ECO on the routed tile, in every sign-off mode at both corners

source flow/tile/common.tcl
source flow/eco.tcl
read_liberty $::env(LIB_FAST)
read_liberty $::env(KIT_LIB_SLOW)
read_liberty $::env(KIT_LIB_FAST)
read_db $tile_dir/11_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Each mode, corner and cell library release a scene of its own, with the port budgets from the
# extracted tree. Sign-off times with the flow platform's copies (0.1.3), a chip team with the
# kit's newer release (0.1.4), whose heavier pin loads read the multiplier 0.2 ns slower.
set scenes {}
foreach mode $::eco_modes {
    foreach corner {slow fast} {
        set name [string toupper $corner]
        lappend scenes ${mode}_$corner constraints/dentil_tile_$mode.sdc $::env(LIB_$name)
        lappend scenes ${mode}_kit_$corner constraints/dentil_tile_$mode.sdc $::env(KIT_LIB_$name)
    }
}
define_scene_modes $scenes
extract_corners
read_port_budgets
set_dont_touch [get_cells input*]

set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3-Metal4 0.15
# Setup is asked for 0.02 ns in hand. The repair aims 0.05 ns above zero, since the rerouted nets
# come out of detailed routing slower than their global routes. On release 1.2's route database a
# margin of 0.02 ns left the kit's release at 0.000 ns, and a target of 0.03 ns took three rounds and
# ended at -0.002 ns; the route stage's lower hold margin leaves this stage less to do.
eco_stage tile $tile_dir $tile_dir/reports 11_route 11_1_eco Metal4 0.05 0.02
