# ECO on the routed top, in every sign-off mode at both corners

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../eco.tcl
read_db $::env(RESULTS)/9_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Each mode and corner with sign-off's cell libraries and with the kit's newer release
read_liberty $::env(KIT_LIB_SLOW)
read_liberty $::env(KIT_LIB_FAST)
set eco_views $corner_views
foreach corner {slow fast} {
    set views [dict get $corner_views $corner]
    dict set eco_views kit_$corner [lreplace $views 0 0 $::env(KIT_LIB_[string toupper $corner])]
}
define_mode_scenes constraints/dentil_cgra_%s.sdc $eco_views

# Hold margin on the core clock's inputs
# Flat timing counts the block's port budgets from the mean clock arrival of every register, the
# tiles' included, and the derivative's top clocks its own registers later than its tiles, so an
# input that meets hold here can miss it there (scan_in[29] by 0.036 ns at slow). The ECO repairs
# those inputs against a minimum input delay lowered by the outline's margin; sign-off's own
# constraints are unchanged.
set port_margin $::env(TOP_PORT_HOLD_MARGIN)
if {$port_margin > 0} {
    set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
    for {set chain 0} {$chain < 31} {incr chain} {
        lappend core_inputs [get_ports "scan_in\[$chain\]"]
    }
    foreach mode $::eco_modes {
        set_mode $mode
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_margin}] $core_inputs
    }
}

# Clock trunk nets on Metal3 to Metal5, as at the global route
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# Setup is closed with 0.03 ns in hand: the final extraction read the reset's recovery paths to the
# east strip 0.025 ns worse than the stage's own last reading in the first release 1.3 build.
eco_stage top $::env(RESULTS) $::env(REPORTS) 9_route 9_1_eco Metal5 0.05 0.03
