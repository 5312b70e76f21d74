# ECO on the routed top, in every sign-off mode at both corners

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../eco.tcl
read_db $::env(RESULTS)/9_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
define_mode_scenes constraints/dentil_cgra_%s.sdc $corner_views

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
eco_stage top $::env(RESULTS) $::env(REPORTS) 9_route 9_1_eco Metal5 0.02
