# Slice placement: each PE's datapath registers stand in bit slices, in data-flow order

source flow/tile/common.tcl
open_stage 4_grid

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set site_width 0.48

# Register columns, west to east, at a share of the tile's width. Bit b of every register stands in
# slice b, so 16-bit registers fill slices 0 to 15 and bit 16 of a link register (valid) slice 16.
# The multiplier takes the wide gap between the operands and the product. The output registers
# stand beside the accumulator, because round, saturate and switch fill most of their cycle, and
# the link wires to the edge pins have time to spare.
set columns {
    operand_a          0.160
    operand_b          0.190
    product            0.400
    alu_result         0.430
    accumulator        0.500
    out_west           0.570
    out_east           0.600
    out_north          0.630
    out_south          0.660
    register_file[0]   0.720
    register_file[1]   0.750
    register_file[2]   0.780
    register_file[3]   0.810
}

# Registers by PE, name and bit
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_row\[(\d+)\]\.u_pe\.(\w+(?:\[\d+\])?)\[(\d+)\]\$} $name -> row register bit]} continue
    dict set registers $row $register $bit $inst
}

set record [open $tile_dir/reports/slice_sites.tsv w]
puts $record "instance\trow\tx_um"
set placed 0
for {set row 0} {$row < $pe_rows} {incr row} {
    foreach {register share} $columns {
        if {![dict exists $registers $row $register]} { error "PE $row has no register $register" }
        set x [expr {round($share * $width / $site_width) * $site_width}]
        dict for {bit inst} [dict get $registers $row $register] {
            set site_row [slice_row $row $bit]
            set orient [[lindex [$block getRows] $site_row] getOrient]
            $inst setOrient $orient
            $inst setLocation [expr {round($x * $dbu)}] [lindex [[lindex [$block getRows] $site_row] getOrigin] 1]
            $inst setPlacementStatus FIRM
            puts $record [format "%s\t%d\t%.2f" [string map {\\ {}} [$inst getName]] $site_row $x]
            incr placed
        }
    }
}
close $record
puts "Placed $placed datapath registers in their slices"

# Every register of the table, and no more, in every PE
set expected [expr {$pe_rows * (4 * 17 + 2 * 16 + 32 + 16 + 40 + 4 * 16)}]
if {$placed != $expected} { error "placed $placed slice registers, expected $expected" }

save_stage 5_slices
