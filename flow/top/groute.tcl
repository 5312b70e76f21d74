# Global route on Metal1 to Metal5, repaired on the routed wires at both corners, and antenna repair

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/../hold_loads.tcl
read_db $::env(RESULTS)/7_cts.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_corner_scenes
corner_wire_rc
set_propagated_clock [all_clocks]

source [file dirname [info script]]/tile_diodes.tcl
detailed_placement
global_connect

# Routing capacity
# The share held back on each layer is a setting of the outline. In 1.2 it follows what detailed
# routing filled in the south strip of 1.1: Metal3 and Metal5 up to 86% of their tracks, Metal1
# under a tenth, since the cells' pins and rails take it. Metal2 is held back most, where the pins
# crowd it. The tiles keep Metal1 to Metal4 inside their outline, so over them only Metal5 is open
# to the top.
# The clock's trunk nets (those that reach no register or macro clock pin) keep to Metal3 to Metal5.
# With Metal1 open to them, the trunk under tiles 0 to 2 was led 3.5 mm round the full south strip,
# over 550 um of it on Metal1, and came 1.1 ns late at the fast corner: the tiles' clock pins moved
# 1.6 ns apart and hold repair added 1,435 buffers to the strip, which then did not route.
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
foreach {layer adjustment} $::env(TOP_ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS)/8_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 8_unrepaired

# Repair on the routed wires
# Hold keeps 0.05 ns in hand, since extraction takes up to 0.04 ns of it at the fast corner.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
hold_to_loads 30 $::hold_load_ports
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/8_congestion_repaired.rpt

# Antennas on the routes
# The tile's view gives each input pin the gate area behind it and each output pin its driver's
# diffusion, so the check sees a net that crosses a tile edge whole, and diodes go only where a
# net breaks the rule. The tile inputs whose own metal is long already have theirs (above).
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $::env(REPORTS)/8_antennas.txt
check_placement -verbose

# Supplies of the diodes and repair cells
global_connect

estimate_parasitics -global_routing
report_clock_figures $::env(REPORTS)/8_groute_clock.txt
report_stage 8_groute

write_db $::env(RESULTS)/8_groute.odb
write_def $::env(RESULTS)/8_groute.def
