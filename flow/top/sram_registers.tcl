# Read capture registers at the SRAM pins
# SRAM read data arrives 5.2 to 5.4 ns after the clock at the slow corner, which leaves no room
# for wire. Each register that takes a data output straight from an SRAM is placed in the row
# next to that pin and fixed, before the placer sees the rest.

set block [ord::get_db_block]
set site_width 0.48
set halo 4.0

# Row origins and orientations by height
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows [ord::dbu_to_microns $y] [$row getOrient]
}
set row_heights [lsort -real [dict keys $rows]]

proc row_next_to {heights edge outward} {
    if {$outward < 0} {
        foreach height [lreverse $heights] {
            if {$height + 3.78 <= $edge} { return $height }
        }
    } else {
        foreach height $heights {
            if {$height >= $edge} { return $height }
        }
    }
    error "no row next to $edge"
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

set placed 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock] || ![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    set box [$sram getBBox]
    set pins_on_top [expr {[$sram getOrient] in {MX R180}}]
    if {$pins_on_top} {
        set edge [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
        set outward 1
    } else {
        set edge [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
        set outward -1
    }

    # Registers on the data outputs, by pin position
    set captures {}
    foreach iterm [$sram getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                lassign [$iterm getAvgXY] - pin_x
                lappend captures [list [ord::dbu_to_microns $pin_x] $inst]
            }
        }
    }

    # Rows outward from the macro edge, the next row taking what overlaps in the first
    set free_x {}
    set first_row [row_next_to $row_heights $edge $outward]
    foreach capture [lsort -real -index 0 $captures] {
        lassign $capture pin_x inst
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set x [expr {round(($pin_x - $width / 2) / $site_width) * $site_width}]
        set x [expr {min(max($x, $core_left), $core_right - $width)}]
        set level 0
        while {[dict exists $free_x $level] && $x < [dict get $free_x $level]} {
            incr level
        }
        dict set free_x $level [expr {$x + $width}]
        set y [lindex $row_heights [expr {[lsearch -exact $row_heights $first_row] + $outward * $level}]]
        $inst setOrient [dict get $rows $y]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        incr placed
    }
}
puts "sram registers: $placed placed at their pins"
