# Scan chains of the top's own flops, stitched by location after global placement

source [file dirname [info script]]/views.tcl
read_db $::env(RESULTS)/4_global.odb

set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }

# Strips
set tile_left 1e9
set tile_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dentil_tile"} continue
    set tile_left [expr {min($tile_left, [microns [[$inst getBBox] xMin]])}]
    set tile_right [expr {max($tile_right, [microns [[$inst getBBox] xMax]])}]
}

# Flops by chain
# pclk flops form chain 31. The clk flops of the west strip share chains 24 and 25, those of
# the east strip 26 and 27, and the rest of the south strip 28 to 30.
set regions {west {24 25} east {26 27} south {28 29 30} apb {31}}
foreach region [dict keys $regions] { dict set members $region {} }
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    if {$clock eq "pclk"} {
        set region apb
    } elseif {$clock ne "clk"} {
        error "[$inst getName] is clocked by $clock"
    } elseif {$x < $tile_left} {
        set region west
    } elseif {$x > $tile_right} {
        set region east
    } else {
        set region south
    }
    dict lappend members $region [list $inst $x $y]
}

# Order within a chain
# Flops are split into equal parts along the strip's long side, then each part is walked in
# 15 um bands, west to east and back, from the bottom.
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / 15.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(REPORTS)/scan_chains.txt w]
dict for {region chains} $regions {
    set flops [dict get $members $region]
    set axis [expr {$region eq "south" ? 1 : 2}]
    set flops [lsort -real -index $axis $flops]
    set count [llength $chains]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    foreach chain $chains {
        set part [lrange $flops 0 [expr {$size - 1}]]
        set flops [lrange $flops $size end]
        set order [serpentine $part]

        # A synchronizer's first stage may go metastable, so it never drives the scan output.
        set last [lindex $order end]
        if {[string match *.first_stage* [$last getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 $last]
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            connect_pin $inst SCD $previous
            set previous [output_net $block $inst]
        }

        # The RTL drives the scan output from a tie cell through the port's buffer.
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            error "scan_out\[$chain\] has no driver to take over"
        }
        set tie_net [[$driver findITerm A] getNet]
        connect_pin $driver A $previous
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
        puts $report [format "chain %2d  %-6s %5d flops  first %s  last %s" $chain $region [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}
close $report

write_db $::env(RESULTS)/5_stitch.odb
