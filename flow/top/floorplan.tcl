# Floorplan of dentil_cgra: die, rows, tracks, macros, pins and keep-outs

source [file dirname [info script]]/views.tcl
read_verilog $::env(NETLIST)
link_design dentil_cgra
read_sdc $::env(SDC)

# Memory columns
# Each end strip holds a column of SRAMs, listed from the core bottom up. An SRAM's pins are on
# one long edge, so a channel of rows lies against that edge for its pin registers, and two
# SRAMs whose pin edges face each other share one channel. MX turns the pins north; the east
# column mirrors the west one. A channel's height comes from the registers and hold cells that
# it holds (see the plan, Die and strips). SRAMs that stand back to back keep a gap of 2 um: their
# Metal4 shapes run up to the outline and short where the outlines touch, and their N-wells also
# reach it, so 1 um left the P-well between them under the kit's 1.8 um (NW.b1).
set column {
    {channel 30}
    {config_ram 0 R0}
    {gap 2.0}
    {buffer 0 MX}
    {channel 46}
    {buffer 1 R0}
    {gap 2.0}
    {buffer 2 MX}
    {channel 46}
    {buffer 3 R0}
}

# Die and rows
# A strip is its configuration SRAM and a corridor of rows between that SRAM and the tile row.
# The corridor joins the south strip to the logic column beside the narrower buffers, and holds
# logic of its own: 40 um in the west for the feeders, 90 um in the east for the collectors and
# the stream-out queue. The core keeps a margin of ten sites at the sides and one row at the top
# and bottom for the pins. The height is the memory column, and the tile row stands at the core
# top.
set site_width 0.48
set row_height 3.78
set core_left [expr {10 * $site_width}]
set core_bottom $row_height
set db [ord::get_db]
proc master_size {db name} {
    set master [$db findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size $db dentil_tile] tile_width tile_height
lassign [master_size $db $::env(SRAM_2P)] buffer_width buffer_height
lassign [master_size $db $::env(SRAM_1P)] config_width config_height
set macro_height [dict create buffer $buffer_height config_ram $config_height]
set channel [expr {ceil(20.0 / $site_width) * $site_width}]
set row_width [expr {6 * $tile_width + 5 * $channel}]
proc strip_width {core_left lane sram_width corridor} {
    expr {ceil(($core_left + $lane + $sram_width + $corridor) / 0.48) * 0.48}
}
set west_lane 10.0
set east_lane 70.0
set west_strip [strip_width $core_left $west_lane $config_width 40.0]
# The east corridor is a setting of the outline: 40 um in 1.0, 60 um in the derivative, whose
# shorter south strip meets it in a window too narrow for the nets between the stream-out logic
# and the south strip at 40 um.
set east_strip [strip_width $core_left $east_lane $config_width $::env(TOP_EAST_CORRIDOR)]
set die_width [expr {$west_strip + $row_width + $east_strip}]
set column_height 0
foreach entry $column {
    lassign $entry kind value
    if {$kind in {channel gap}} {
        set column_height [expr {$column_height + $value}]
    } else {
        set column_height [expr {$column_height + [dict get $macro_height $kind]}]
    }
}
set core_rows [expr {int(ceil($column_height / $row_height))}]
set die_height [expr {2 * $core_bottom + $core_rows * $row_height}]
puts [format "die %.2f x %.2f um = %.3f mm2: tile row %.2f, strips %.2f and %.2f, memory column %.2f" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] $row_width $west_strip $east_strip $column_height]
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
set tile_bottom [expr {$core_top - $tile_height}]
if {abs(fmod($tile_bottom - $core_bottom + 1e-6, $row_height)) > 1e-3} {
    error "tile row at $tile_bottom is off the rows"
}
dict for {index inst} $tiles {
    set x [expr {$tile_left + $index * ($tile_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_bottom] -orientation R0 -exact
}
set tile_right [expr {$tile_left + $row_width}]

# Memory columns, bottom up
# The west column stands at the core's west edge, the east one mirrors it. The column fills the
# core height, so each buffer stays level with its PE row.
set west_column_x [expr {$core_left + $west_lane}]
set mirrored [dict create R0 MY MX R180]
set y $core_bottom
foreach entry $column {
    lassign $entry kind index orient
    if {$kind in {channel gap}} {
        set y [expr {$y + $index}]
        continue
    }
    if {$kind eq "buffer"} {
        set west [dict get $in_buffers $index]
        set east [dict get $out_buffers $index]
        set width $buffer_width
    } else {
        set west [dict get $config_rams 0]
        set east [dict get $config_rams 1]
        set width $config_width
    }
    set east_x [expr {$core_right - $east_lane - $width}]
    place_macro -macro_name [$west getName] -location [list $west_column_x $y] -orientation $orient -exact
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation [dict get $mirrored $orient] -exact
    set y [expr {$y + [dict get $macro_height $kind]}]
}

# A configuration SRAM is wider than the buffers and may reach under the end tiles, but no SRAM
# comes within a halo of a tile.
proc boxes_meet {a b gap} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set gap [ord::microns_to_dbu $gap]
    expr {[$box_a xMin] < [$box_b xMax] + $gap && [$box_b xMin] < [$box_a xMax] + $gap &&
          [$box_a yMin] < [$box_b yMax] + $gap && [$box_b yMin] < [$box_a yMax] + $gap}
}
foreach sram [concat [dict values $in_buffers] [dict values $out_buffers] [dict values $config_rams]] {
    foreach tile [dict values $tiles] {
        if {[boxes_meet $sram $tile 4.0]} {
            error "[$sram getName] comes within 4 um of [$tile getName]"
        }
    }
}

# Metal1 ring round every SRAM
# The SRAMs' own Metal1 runs wide along their edges, and the kit's rule for wide lines (M1.e,
# 0.22 um beside a wide line over a parallel run of 1 um) is not among the router's checks: a wire
# routed along a buffer's edge at 0.19 um broke it. Metal1 is blocked for 1 um round each SRAM;
# its pins are on Metal2 and are reached from above.
foreach sram [concat [dict values $in_buffers] [dict values $out_buffers] [dict values $config_rams]] {
    set box [$sram getBBox]
    set ring [ord::microns_to_dbu 1.0]
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    set x0 [expr {[$box xMin] - $ring}]
    set y0 [expr {[$box yMin] - $ring}]
    set x1 [expr {[$box xMax] + $ring}]
    set y1 [expr {[$box yMax] + $ring}]
    odb::dbObstruction_create $block $metal1 $x0 $y0 $x1 [$box yMin]
    odb::dbObstruction_create $block $metal1 $x0 [$box yMax] $x1 $y1
    odb::dbObstruction_create $block $metal1 $x0 [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $metal1 [$box xMax] [$box yMin] $x1 [$box yMax]
}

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
