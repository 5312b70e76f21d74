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

# Diodes on the top's nets into tile inputs that climb to Metal5
# Sign-off counts the wire into a tile input against the top's own gates on the net, where the
# router's check counts it against the tile's gate behind the pin. A net that crosses on Metal5
# leaves each side of that bridge without diffusion until Metal5 is made: in the first release 1.2
# run the strip stage's bist_pattern[9] read 206.82 in sign-off (at most 200) and 26.69 in the
# router's check. So every net of the top that reaches a tile input, feeds a gate of the top and
# has wire on Metal5 gets a diode beside each gate of the top on it and beside each tile input on
# it, just outside the tile, and only those nets are routed again. A net with no gate of the top
# gives sign-off no gate to count against; the stricter antenna deck reads those on the merged GDS.
proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
    }
    return [dict keys $layers]
}

set block [ord::get_db_block]
set bridged {}
foreach tile [$block getInsts] {
    if {![[$tile getMaster] isBlock] || [[$tile getMaster] getName] ne "dentil_tile"} continue
    foreach iterm [$tile getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set gates 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { incr gates }
        }
        set wire [$net getWire]
        if {$gates > 0 && $wire ne "NULL" && "Metal5" in [wire_layers $wire]} {
            dict set bridged [$net getName] $net
        }
    }
}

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
dict for {name net} $bridged {
    # The test signal trees are held against repair; a diode changes no timing that they rely on
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set reach [ord::microns_to_dbu 6]
            if {$y < [$box yMin] + [ord::microns_to_dbu 2]} {
                set y [expr {[$box yMin] - $reach}]
            } elseif {$x < [$box xMin] + [ord::microns_to_dbu 2]} {
                set x [expr {[$box xMin] - $reach}]
            } else {
                set x [expr {[$box xMax] + $reach}]
            }
        }
        set diode_inst [odb::dbInst_create $block $diode bridge_antenna_diode_$net_diodes]
        [$diode_inst findITerm A] connect $net
        $diode_inst setLocation $x $y
        $diode_inst setPlacementStatus PLACED
        incr net_diodes
    }
    $net setDoNotTouch $held
    odb::dbWire_destroy [$net getWire]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/9_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
puts "nets into tile inputs on Metal5: [dict size $bridged], diodes on them: $net_diodes"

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
