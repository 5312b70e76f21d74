# Pins from the data flow: links on the west and east edges at their slices, the rest on the south edge

source flow/tile/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set row_height 3.78
set track_y 0.42
set track_x 0.48

# Links
# Bit b of row r sits in the middle of slice b, bit 16 (valid) in slice 16. Each slice row holds nine
# Metal3 tracks, and the four links take the middle four. A track carries the same link on both
# edges (east_data_out of one tile and west_data_in of the next), so every link crosses its channel
# as a straight wire.
set link_tracks {
    3 west_data_in  east_data_out
    4 west_ft_in    east_ft_out
    5 west_data_out east_data_in
    6 west_ft_out   east_ft_in
}
for {set row 0} {$row < $pe_rows} {incr row} {
    for {set bit 0} {$bit < 17} {incr bit} {
        set index [expr {17 * $row + $bit}]
        foreach {track west east} $link_tracks {
            set y [expr {([slice_row $row $bit] * 9 + $track) * $track_y}]
            place_pin -pin_name "$west\[$index\]" -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2}
            place_pin -pin_name "$east\[$index\]" -layer Metal3 -location [list [expr {$width - 0.5}] $y] \
                -pin_size {1.0 0.2}
        }
    }
}

# South edge
# The clock enters at the middle with the reset beside it. Configuration and stall come in west of
# it, BIST and the signatures east of it, each group spread evenly over its half on Metal2.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        if {[llength $ports] == 0} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary [lmap port $ports {get_full_name $port}]]
    }
    return $names
}

proc spread_pins {names from to} {
    set pitch [expr {($to - $from) / [llength $names]}]
    set x $from
    foreach name $names {
        set track [expr {round(($x + $pitch / 2) / $::track_x)}]
        place_pin -pin_name $name -layer Metal2 -location [list [expr {$track * $::track_x}] 0.5] \
            -pin_size {0.2 1.0}
        set x [expr {$x + $pitch}]
    }
}

set middle [expr {round($width / 2 / $track_x) * $track_x}]
place_pin -pin_name clk -layer Metal2 -location [list $middle 0.5] -pin_size {0.2 1.0}
set west_pins [port_names {scan_in[*] scan_en test_mode config_valid config_data[*] stall ctx_sel[*]
    column_active rst_n}]
set east_pins [port_names {bist_en bist_capture bist_inject[*] col_id[*] bist_pattern[*]
    bist_signature[*] scan_out[*]}]
spread_pins $west_pins 10.0 [expr {$middle - 2.0}]
spread_pins $east_pins [expr {$middle + 2.0}] [expr {$width - 10.0}]

# Every port placed
set unplaced [lmap term [$block getBTerms] {
    if {[[lindex [$term getBPins] 0] getPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

save_stage 2_pins
