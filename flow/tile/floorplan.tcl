# Tile outline: the rows from the slice arrangement, the width from the routed cell area

source flow/tile/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_verilog $tile_dir/synth/$tile_top.v
link_design $tile_top
read_sdc $::env(TILE_SDC)
corner_wire_rc $tile_corner

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell area, each flop counted as the scan flop that replaces it
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_name [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master ne "NULL"} { set master $scan_master }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Height is set by the slices. The width is frozen: the routed tile's cell area of run tile_05
# (365,553 um2, with scan flops, clock tree, repair and hold buffers) at 68% utilization.
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {$band_rows + $pe_pitch * $pe_rows}]
set height [expr {$rows * $row_height}]
set routed_area 365553.0
set sites [expr {int(ceil($routed_area / 0.68 / $height / $site_width))}]
set width [expr {$sites * $site_width}]
puts [format "Cell area with scan flops %.0f um2 (%.1f%% of the core), %d rows of %d sites, outline %.2f x %.2f um" \
    $cell_area [expr {100.0 * $cell_area / $width / $height}] $rows $sites $width $height]

initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Signals stay on Metal1 to Metal4, so the top keeps Metal5 for its own grid and wires
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4

# Synthesis buffers go; repair rebuilds them from the placement
remove_buffers

# The clock gates are instantiated by the RTL
set_dont_touch [get_cells -hierarchical *u_clock_gate.u_cell]

save_stage 1_floorplan
