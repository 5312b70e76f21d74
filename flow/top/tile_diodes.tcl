# Antenna diodes at the tile pins whose own wiring is long
# The tile's view gives each input the gate area behind it and the metal that the tile itself has
# on the way there. An input whose own metal already uses more than half of the kit's cumulative
# ratio of 200 gets a diode beside the pin, because the top's wire then adds to a charge that the
# router's check does not count against that gate. The tile's scan_in[1] reaches 295 on Metal3.

set ratio_share 100.0
set file [open $::env(TILE_LEF)]
set text [read $file]
close $file
set crowded {}
foreach {- name body} [regexp -all -inline {PIN (\S+)\n(.*?)END \1\n} $text] {
    if {![string match "*DIRECTION INPUT*" $body]} continue
    set gate 0.0
    foreach {- area} [regexp -all -inline {ANTENNAGATEAREA ([0-9.]+)} $body] {
        set gate [expr {$gate + $area}]
    }
    if {$gate == 0.0} {
        error "tile input $name has no gate area in $::env(TILE_LEF)"
    }
    set metal 0.0
    set worst 0.0
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        foreach {- area} [regexp -all -inline "ANTENNAPARTIALMETALAREA (\[0-9.\]+) LAYER $layer ;" $body] {
            set metal [expr {$metal + $area}]
        }
        set worst [expr {max($worst, $metal / $gate)}]
    }
    if {$worst > $ratio_share} {
        lappend crowded $name
        puts [format "tile input %s: own metal %.1f times its gate area" $name $worst]
    }
}

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "dentil_tile"} continue
    set box [$tile getBBox]
    foreach name $crowded {
        set iterm [$tile findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] - x y
        if {$y < [$box yMin] + [ord::microns_to_dbu 2]} {
            set y [expr {[$box yMin] - [ord::microns_to_dbu 6]}]
        } elseif {$x < [$box xMin] + [ord::microns_to_dbu 2]} {
            set x [expr {[$box xMin] - [ord::microns_to_dbu 6]}]
        } else {
            set x [expr {[$box xMax] + [ord::microns_to_dbu 6]}]
        }
        set inst [odb::dbInst_create $block $diode [$tile getName]_diode_$added]
        [$inst findITerm A] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
    }
}
puts "tile pin diodes: $added"
