# Utilization of the top's free rows: cell area over the area of the rows that macros and their
# halos leave, in total and by strip. Filler cells count as free rows. Fails under the
# specification's 62% (UTILIZATION_MIN) unless UTILIZATION_REPORT_ONLY is set.

source $::env(PNR_HOOKS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    read_lef $::env(SRAM_DIR)/lef/$sram.lef
}
read_lef $::env(TILE_LEF)
read_db $::env(UTILIZATION_DB)

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# Strips
# The tile row's x extent splits west, south and east; everything under the tile row is south.
set tile_left 1e9
set tile_right -1e9
set tile_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dentil_tile"} continue
    set box [$inst getBBox]
    set tile_left [expr {min($tile_left, [um [$box xMin]])}]
    set tile_right [expr {max($tile_right, [um [$box xMax]])}]
    set tile_bottom [expr {min($tile_bottom, [um [$box yMin]])}]
}
if {$tile_left > $tile_right} {
    error "no dentil_tile in $::env(UTILIZATION_DB)"
}
proc strip_of {x} {
    if {$x < $::tile_left} { return west }
    if {$x >= $::tile_right} { return east }
    return south
}

# Row area by strip; a row piece that spans a strip edge is split there
set rows [dict create west 0.0 south 0.0 east 0.0]
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set height [um [$box dy]]
    foreach {strip low high} [list west -1e9 $tile_left south $tile_left $tile_right east $tile_right 1e9] {
        set width [expr {min($x1, $high) - max($x0, $low)}]
        if {$width > 0} {
            dict set rows $strip [expr {[dict get $rows $strip] + $width * $height}]
        }
    }
}

# Cell area by strip, fillers left out
set cells [dict create west 0.0 south 0.0 east 0.0]
set fillers 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        set fillers [expr {$fillers + $area}]
        continue
    }
    set box [$inst getBBox]
    set strip [strip_of [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]]
    dict set cells $strip [expr {[dict get $cells $strip] + $area}]
}

set total_cells 0.0
set total_rows 0.0
foreach strip {west south east} {
    set cell_area [dict get $cells $strip]
    set row_area [dict get $rows $strip]
    set total_cells [expr {$total_cells + $cell_area}]
    set total_rows [expr {$total_rows + $row_area}]
    puts [format "%-6s cells %10.0f um2  rows %10.0f um2  %5.1f%%" $strip $cell_area $row_area \
        [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
}
if {$total_rows <= 0} {
    error "no rows in $::env(UTILIZATION_DB)"
}
set utilization [expr {100.0 * $total_cells / $total_rows}]
puts [format "total  cells %10.0f um2  rows %10.0f um2  %5.1f%%  (fillers %.0f um2 left out)" \
    $total_cells $total_rows $utilization $fillers]

set minimum [expr {[info exists ::env(UTILIZATION_MIN)] ? $::env(UTILIZATION_MIN) : 62.0}]
if {$utilization < $minimum} {
    puts [format "FAIL utilization: %.1f%% of the free rows, under %.0f%%" $utilization $minimum]
    if {![info exists ::env(UTILIZATION_REPORT_ONLY)]} { exit 1 }
} else {
    puts [format "PASS utilization: %.1f%% of the free rows" $utilization]
}
