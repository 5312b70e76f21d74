# Scan chains stitched by location, sourced after the first global placement

set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }

# Chain k takes a quarter of the control band and then PE row k.
set band {}
for {set chain 0} {$chain < $pe_rows} {incr chain} { dict set pe_flops $chain {} }
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { error "[$inst getName] has no clock" }
    lassign [$inst getLocation] x y
    set entry [list $inst [microns $x] [microns $y]]
    if {[regexp {^g_row\\\[(\d+)\\\]\.} [$inst getName] -> row]} {
        dict lappend pe_flops $row $entry
    } else {
        lappend band $entry
    }
}

# Walk a region in upright strips, west to east, up one strip and down the next
proc serpentine {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int($x / $strip)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# The RTL ties every scan output low from one tie cell, so each port gets a net of its own,
# driven from the last flop of its chain by a buffer at the port.
set tied_net [[$block findBTerm "scan_out\[0\]"] getNet]
for {set chain 0} {$chain < $pe_rows} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {[$bterm getNet] ne $tied_net} { error "scan_out\[$chain\] is not on the tied net" }
    $bterm disconnect
}
foreach iterm [$tied_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "the scan outputs are driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
}
odb::dbNet_destroy $tied_net

set band [lsort -real -index 1 $band]
set band_part [expr {int(ceil([llength $band] / double($pe_rows)))}]
set report [open $tile_dir/reports/scan_chains.txt w]
puts $report "chain\tflops\tfirst\tlast"
for {set chain 0} {$chain < $pe_rows} {incr chain} {
    set part [lrange $band [expr {$chain * $band_part}] [expr {($chain + 1) * $band_part - 1}]]
    set order [concat [serpentine $part 20.0] [serpentine [dict get $pe_flops $chain] 20.0]]

    # A buffer at the input port, like every other port
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    [$input_buffer findITerm X] connect $previous
    set pin_box [lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0]
    $input_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]
    $input_buffer setPlacementStatus PLACED

    foreach inst $order {
        connect_pin $inst SCD $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]
    $buffer setPlacementStatus PLACED

    puts $report "$chain\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $report
