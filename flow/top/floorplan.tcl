# Floorplan of dentil_cgra: die, rows, tracks, macros, pins and keep-outs

source [file dirname [info script]]/views.tcl
read_verilog $::env(NETLIST)
link_design dentil_cgra
read_sdc $::env(SDC)

# Die and rows
# The width is the tile row plus a strip at each end. A strip holds the core margin, a 10 um lane
# for wires between the channels of the memory column, a stream buffer and a column of logic
# beside the tile row: 90 um for the feeders in the west, 180 um in the east, where the
# stream-out queue (about 40,000 um2 of cells) joins the collectors.
# The height is the memory column at each end: a configuration SRAM at the core bottom with its
# pins north, a 74 um channel that its pin registers share with the lowest buffer's, and four
# buffers, each over a 30 um channel but the lowest. The tile row stands as far below the core
# top as the core top is below the die edge, and the south strip takes the rest.
set site_width 0.48
set row_height 3.78
set core_left [expr {20 * $site_width}]
set core_bottom [expr {3 * $row_height}]
set db [ord::get_db]
proc master_size {db name} {
    set master [$db findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size $db dentil_tile] tile_width tile_height
lassign [master_size $db $::env(SRAM_2P)] buffer_width buffer_height
lassign [master_size $db $::env(SRAM_1P)] config_width config_height
set channel [expr {ceil(20.0 / $site_width) * $site_width}]
set row_width [expr {6 * $tile_width + 5 * $channel}]
set lane 10.08
set west_strip [expr {ceil(($core_left + $lane + $buffer_width + 90.0) / $site_width) * $site_width}]
set east_strip [expr {ceil(($core_left + $lane + $buffer_width + 180.0) / $site_width) * $site_width}]
set die_width [expr {$west_strip + $row_width + $east_strip}]
set column_height [expr {$config_height + 74.0 + 4 * $buffer_height + 3 * 30.0}]
set core_rows [expr {int(ceil($column_height / $row_height))}]
set die_height [expr {2 * $core_bottom + $core_rows * $row_height}]
puts [format "die %.2f x %.2f um: tile row %.2f, strips %.2f and %.2f, memory column %.2f" \
    $die_width $die_height $row_width $west_strip $east_strip $column_height]
set core_right [expr {$core_left + floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Macros by master and index
set block [ord::get_db_block]
proc macros_of {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}
proc microns {value} { ord::dbu_to_microns $value }
set tiles [macros_of $block dentil_tile {tile_(\d)}]
set in_buffers [macros_of $block $::env(SRAM_2P) {in_buffer_(\d)}]
set out_buffers [macros_of $block $::env(SRAM_2P) {out_buffer_(\d)}]
set config_rams [macros_of $block $::env(SRAM_1P) {config_ram_(\d)}]
foreach {kind set count} [list tiles $tiles 6 in_buffers $in_buffers 4 out_buffers $out_buffers 4 config_rams $config_rams 2] {
    if {[dict size $set] != $count} {
        error "found [dict size $set] $kind, expected $count"
    }
}

# Tile row
# Tiles stand 20 um apart (rounded up to whole sites). All tiles face the same way, so the link
# pins of neighbours meet at the same heights.
set tile_left $west_strip
set tile_bottom [expr {$core_top - $core_bottom - $tile_height}]
if {abs(fmod($tile_bottom - $core_bottom + 1e-6, $row_height)) > 1e-3} {
    error "tile row at $tile_bottom is off the rows"
}
dict for {index inst} $tiles {
    set x [expr {$tile_left + $index * ($tile_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_bottom] -orientation R0 -exact
}
set tile_right [expr {$tile_left + $row_width}]

# Stream buffers
# Each buffer's pins are on its south edge and face a 30 um logic channel under it. The stack
# starts at the core top, so that each buffer stays level with its PE row, within 30 um.
set buffer_pitch [expr {$buffer_height + 30.0}]
set west_buffer_x [expr {$core_left + $lane}]
set east_buffer_x [expr {$core_right - $lane - $buffer_width}]
if {$west_buffer_x + $buffer_width + 40.0 > $tile_left || $east_buffer_x - 40.0 < $tile_right} {
    error "strips are too narrow for the stream buffers and their feeder column"
}
foreach row {0 1 2 3} {
    set y [expr {$core_top - $buffer_height - (3 - $row) * $buffer_pitch}]
    place_macro -macro_name [[dict get $in_buffers $row] getName] -location [list $west_buffer_x $y] -orientation R0 -exact
    place_macro -macro_name [[dict get $out_buffers $row] getName] -location [list $east_buffer_x $y] -orientation MY -exact
}

# Configuration SRAMs
# One under each buffer stack, in the corners of the die, flipped so that their pins face north
# into the channel under the lowest buffer. In the middle of the south strip they left a 40 um
# channel under tiles 2 and 3 for every net along the strip, which global routing could not fit.
place_macro -macro_name [[dict get $config_rams 0] getName] \
    -location [list $west_buffer_x $core_bottom] -orientation MX -exact
place_macro -macro_name [[dict get $config_rams 1] getName] \
    -location [list [expr {$core_right - $lane - $config_width}] $core_bottom] -orientation MX -exact

# Keep-outs
# Rows stop 4 um short of every macro, and the channels between tiles stay plain: the
# pieces of row left in them are dropped and a blockage keeps the placer out.
cut_rows -halo_width_x 4 -halo_width_y 4 -row_min_width 30
for {set index 0} {$index < 5} {incr index} {
    set x [expr {$tile_left + $index * ($tile_width + $channel) + $tile_width}]
    create_blockage -region [list $x $tile_bottom [expr {$x + $channel}] [expr {$tile_bottom + $tile_height}]]
}

source [file dirname [info script]]/pins.tcl

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
