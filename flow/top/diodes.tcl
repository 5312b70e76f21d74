# Antenna diodes at the tile edges
# The tile's abstract has no antenna figures, so a net that crosses a tile edge can break the rule
# in the GDS while the antenna check passes. Each tile input gets a diode beside its pin, and each
# gate that a tile drives gets one beside the gate. A link between neighbouring tiles gets none:
# it crosses the 20 um channel on the pins' own layer, which joins the driver and the gate at once.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode "tile_diode_$::diode_count"]
    # The nets of the test signal trees are dont_touch against the repairs, which a diode is not.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr ::diode_count
}

proc only_tiles {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "dentil_tile"} { return 0 }
    }
    return 1
}

# A south pin's diode goes in the row under the tile's halo, an edge pin's just outside the edge.
set clearance 6.0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "dentil_tile"} continue
    set box [$tile getBBox]
    set tile_x0 [ord::dbu_to_microns [$box xMin]]
    set tile_x1 [ord::dbu_to_microns [$box xMax]]
    set tile_y0 [ord::dbu_to_microns [$box yMin]]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
        if {[only_tiles $net]} continue
        lassign [$iterm getAvgXY] - x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        if {[$iterm isInputSignal]} {
            if {$y < $tile_y0 + 2} {
                add_diode $net $x [expr {$tile_y0 - $clearance}]
            } elseif {$x < $tile_x0 + 2} {
                add_diode $net [expr {$tile_x0 - $clearance}] $y
            } else {
                add_diode $net [expr {$tile_x1 + $clearance}] $y
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
                lassign [$gate getLocation] x y
                add_diode $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
            }
        }
    }
}
puts "antenna diodes: $diode_count at the tile edges"
