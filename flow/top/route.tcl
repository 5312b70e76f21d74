# Detailed route on Metal1 to Metal5, antenna repair and fill cells, then the router's own check

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(RESULTS)/8_groute.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_corner_scenes
corner_wire_rc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS)/9_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1

# Antennas left on the routed wires
# Each round of diodes reroutes the nets it touched.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $::env(REPORTS)/9_antennas.txt]
    if {$antennas == 0} break
    puts "antenna round $round: $antennas violations"
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $::env(REPORTS)/9_route_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS)/9_antennas.txt] != 0} {
    write_db $::env(RESULTS)/9_route_failed.odb
    error "antenna violations remain after three rounds of repair"
}

# Rings of wire left by the router; one that stays is no open, and the layout check lists it
puts "rings or markers left: [open_wire_rings]"

# Fill
# Filler cells only: the kit's decap cells break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The router's count of violations must be zero
set report [open $::env(REPORTS)/9_route_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$violations != 0} {
    write_db $::env(RESULTS)/9_route_failed.odb
    error "$violations routing violations, see $::env(REPORTS)/9_route_drc.rpt"
}

estimate_parasitics -global_routing
report_clock_figures $::env(REPORTS)/9_route_clock.txt
report_stage 9_route

write_db $::env(RESULTS)/9_route.odb
write_def $::env(RESULTS)/9_route.def
