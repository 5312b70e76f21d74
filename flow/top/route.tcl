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

# Diodes on nets that sign-off reads over the antenna limit
# Sign-off counts the Metal4 wire into a tile input against the other gates of the net, where the
# router's check counts it against the tile's gate. In the first release 1.2 run the strip stage's
# bist_pattern[9] net, which also feeds the next scan flop, read 206.82 on that flop's scan input
# (at most 200) and 26.69 in the router's check, and with a diode at that flop the tile's own input
# read 208.34, since the net's Metal5 bridge leaves each side without diffusion until Metal5. Each
# such net gets a diode beside each gate of the top on it and below each tile input on it, on the
# routed database, so that only that net is routed again.
set signoff_antenna_nets {
    {g_strip\[1\].u_strip_stage.bist_pattern\[9\]}
}
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set net_diodes 0
foreach name $signoff_antenna_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name for its antenna diode"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set y [expr {[[[$iterm getInst] getBBox] yMin] - [ord::microns_to_dbu 6]}]
        }
        set inst [odb::dbInst_create $block $diode signoff_antenna_diode_$net_diodes]
        [$inst findITerm A] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr net_diodes
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/9_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
puts "diodes on nets that sign-off reads over the antenna limit: $net_diodes"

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
