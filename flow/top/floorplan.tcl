# Floorplan of dentil_cgra: die, rows, tracks, macros, pins and keep-outs

source [file dirname [info script]]/views.tcl
read_verilog $::env(NETLIST)
link_design dentil_cgra
read_sdc $::env(SDC)

# Die and rows
# The tile row and the two SRAM strips set the width, the south strip and a tile the height.
set site_width 0.48
set row_height 3.78
set die_width 6160.0
set die_height 830.0
set core_left [expr {20 * $site_width}]
set core_bottom [expr {3 * $row_height}]
set core_right [expr {$core_left + floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
set core_top [expr {$core_bottom + floor(($die_height - 2 * $core_bottom) / $row_height) * $row_height}]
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
# Tiles stand 20 um apart (rounded up to whole sites) and the row is centred, so that the
# west and east strips come out equal. All tiles face the same way, so the link pins of
# neighbours meet at the same heights.
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set channel [expr {ceil(20.0 / $site_width) * $site_width}]
set row_width [expr {6 * $tile_width + 5 * $channel}]
set tile_left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width}]
set tile_bottom [expr {$core_bottom + 42 * $row_height}]
if {$tile_bottom + $tile_height > $core_top} {
    error "tile row of height $tile_height does not fit under the core top $core_top"
}
dict for {index inst} $tiles {
    set x [expr {$tile_left + $index * ($tile_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_bottom] -orientation R0 -exact
}
set tile_right [expr {$tile_left + $row_width}]

# Stream buffers
# Each buffer's pins are on its south edge and face a 30 um logic channel under it. The stack
# starts at the core top, so that each buffer stays level with its PE row, within 30 um.
set buffer_master [[dict get $in_buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set buffer_pitch [expr {$buffer_height + 30.0}]
set west_buffer_x $core_left
set east_buffer_x [expr {$core_right - $buffer_width}]
if {$west_buffer_x + $buffer_width + 40.0 > $tile_left || $east_buffer_x - 40.0 < $tile_right} {
    error "strips are too narrow for the stream buffers and their feeder column"
}
foreach row {0 1 2 3} {
    set y [expr {$core_top - $buffer_height - (3 - $row) * $buffer_pitch}]
    place_macro -macro_name [[dict get $in_buffers $row] getName] -location [list $west_buffer_x $y] -orientation R0 -exact
    place_macro -macro_name [[dict get $out_buffers $row] getName] -location [list $east_buffer_x $y] -orientation MY -exact
}

# Configuration SRAMs
# Flipped so that their pins face the tiles, and 40 um apart about the middle of the die,
# where clk and rst_n come in.
set config_master [[dict get $config_rams 0] getMaster]
set config_width [microns [$config_master getWidth]]
set middle [expr {$die_width / 2}]
set clock_gap 40.0
place_macro -macro_name [[dict get $config_rams 0] getName] \
    -location [list [expr {$middle - $clock_gap / 2 - $config_width}] $core_bottom] -orientation MX -exact
place_macro -macro_name [[dict get $config_rams 1] getName] \
    -location [list [expr {$middle + $clock_gap / 2}] $core_bottom] -orientation MX -exact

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
