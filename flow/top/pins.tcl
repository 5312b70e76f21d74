# Pin plan: stream in on the west edge, stream out on the east edge, the rest on the south edge

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
proc south_region {pins low high} {
    set_io_pin_constraint -pin_names $pins -region "bottom:[expr {round($low)}]-[expr {round($high)}]"
}

# The rows against an SRAM's pin edge, as a low and high height. The channel runs from that edge
# to the next macro or the core edge; where the next SRAM's pins face the same channel, each
# SRAM takes the half next to its own edge.
proc pins_up {inst} { expr {[$inst getOrient] in {MX R180}} }
proc pin_channel {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set up [pins_up $inst]
    set core [[ord::get_db_block] getCoreArea]
    set reach [expr {$up ? [ord::dbu_to_microns [$core yMax]] - $y1 : $y0 - [ord::dbu_to_microns [$core yMin]]}]
    set shared 0
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        lassign [box_of $other] u0 v0 u1 v1
        if {$u1 <= $x0 || $u0 >= $x1} continue
        set gap [expr {$up ? $v0 - $y1 : $y0 - $v1}]
        if {$gap < 0 || $gap >= $reach} continue
        set reach $gap
        set shared [expr {[string match RM_* [[$other getMaster] getName]] && [pins_up $other] != $up}]
    }
    set depth [expr {$shared ? $reach / 2 : min($reach - 3, 24)}]
    if {$up} {
        return [list [expr {$y1 + 1}] [expr {$y1 + $depth}]]
    }
    return [list [expr {$y0 - $depth}] [expr {$y0 - 1}]]
}
proc side_region {side range} {
    lassign $range low high
    return "$side:[expr {round($low)}]-[expr {round($high)}]"
}

# Stream lanes
# Lane r enters (or leaves) at the height of the pin channel of the buffer of row r, so its port
# buffers and registers sit at the outer end of that channel.
foreach row {0 1 2 3} {
    set first [expr {16 * $row}]
    set last [expr {$first + 15}]
    set_io_pin_constraint -pin_names [bus_bits s_axis_tdata $first $last] \
        -region [side_region left [pin_channel [dict get $in_buffers $row]]]
    set_io_pin_constraint -pin_names [bus_bits m_axis_tdata $first $last] \
        -region [side_region right [pin_channel [dict get $out_buffers $row]]]
}

# Stream handshakes, beside the lane of row 1
# tready and tvalid reach the registers of all four lanes, so they enter near the middle of the
# column. From the configuration SRAM's channel at the bottom, m_axis_tready missed setup by
# 0.08 ns on its way to the top lane's registers.
set_io_pin_constraint -pin_names {s_axis_tvalid s_axis_tready s_axis_tlast} \
    -region [side_region left [pin_channel [dict get $in_buffers 1]]]
set_io_pin_constraint -pin_names {m_axis_tvalid m_axis_tready m_axis_tlast} \
    -region [side_region right [pin_channel [dict get $out_buffers 1]]]

# Core clock and reset
# Both come in under the middle of the tile row, right under the clock trunk.
set middle [expr {round(($tile_left + $tile_right) / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal4 -location [list $middle 1.0] -pin_size {0.4 2.0}
place_pin -pin_name rst_n -layer Metal4 -location [list [expr {$middle + 8.64}] 1.0] -pin_size {0.4 2.0}

# Tile scan chains
# Chain bits 4k to 4k+3 enter under the west quarter of tile k.
dict for {index tile} $tiles {
    lassign [box_of $tile] x0 y0 x1
    set centre [expr {$x0 + ($x1 - $x0) / 4}]
    dict set scan_centre $index $centre
    set first [expr {4 * $index}]
    set chains [concat [bus_bits scan_in $first [expr {$first + 3}]] [bus_bits scan_out $first [expr {$first + 3}]]]
    south_region $chains [expr {$centre - 40}] [expr {$centre + 40}]
}

# Top chains and test pins
# Chains 24 and 25 serve the west strip, 26 and 27 the east strip and 28 to 30 the south strip.
# The end strips' chains enter beside the configuration SRAMs, which fill the corners.
set sram_west_end [lindex [box_of [dict get $config_rams 0]] 2]
set sram_east_end [lindex [box_of [dict get $config_rams 1]] 0]
south_region [concat [bus_bits scan_in 24 25] [bus_bits scan_out 24 25]] \
    [expr {$sram_west_end + 20}] [expr {$sram_west_end + 80}]
south_region [concat [bus_bits scan_in 26 27] [bus_bits scan_out 26 27]] \
    [expr {$sram_east_end - 80}] [expr {$sram_east_end - 20}]
south_region [concat {scan_en test_mode} [bus_bits scan_in 28 30] [bus_bits scan_out 28 30]] \
    [expr {[dict get $scan_centre 2] - 200}] [expr {[dict get $scan_centre 2] - 60}]

# APB, its clock and reset, and its own scan chain
# The APB block sits in the south strip between the scan pins of the two eastern tiles.
set apb_pins [concat {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_irq} \
    [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31] {scan_in[31] scan_out[31]}]
south_region $apb_pins [expr {[dict get $scan_centre 4] + 60}] [expr {[dict get $scan_centre 5] - 60}]

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
