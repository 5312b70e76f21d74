# Read capture registers at the SRAM pins
# SRAM read data arrives 5.2 to 5.4 ns after the clock at the slow corner, which leaves no room
# for wire. Each register that takes a data output straight from an SRAM is placed in the row
# next to that pin and fixed, before the placer sees the rest.

set block [ord::get_db_block]
set site_width 0.48
set halo 4.0

# Row origins, orientations and pieces by height
set rows {}
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [ord::dbu_to_microns [$box yMin]]
    dict set rows $y [$row getOrient]
    dict lappend pieces $y [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set row_heights [lsort -real [dict keys $rows]]

# A pin beyond the end of the rows, as under the end tiles, gets its register at the row's end.
proc into_row {pieces y x width} {
    set best ""
    foreach piece [dict get $pieces $y] {
        lassign $piece low high
        set inside [expr {min(max($x, $low), $high - $width)}]
        if {$best eq "" || abs($inside - $x) < abs($best - $x)} {
            set best $inside
        }
    }
    return $best
}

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


# The nearest free place in the rows from the edge outward, trying the row nearest the pin first
set taken {}
proc overlaps {y low high} {
    if {![dict exists $::taken $y]} { return 0 }
    foreach interval [dict get $::taken $y] {
        lassign $interval start end
        if {$low < $end - 1e-6 && $start < $high - 1e-6} { return 1 }
    }
    return 0
}
proc free_spot {first_row outward x width} {
    for {set shift 0} {$shift < 40} {incr shift} {
        foreach offset [lsort -unique [list $shift [expr {-$shift}]]] {
            for {set level 0} {$level < 6} {incr level} {
                set index [expr {$first_row + $outward * $level}]
                if {$index < 0 || $index >= [llength $::row_heights]} break
                set y [lindex $::row_heights $index]
                set start [into_row $::pieces $y [expr {$x + $offset * $width}] $width]
                if {$start eq "" || [overlaps $y $start [expr {$start + $width}]]} continue
                dict lappend ::taken $y [list $start [expr {$start + $width}]]
                return [list $start $y]
            }
        }
    }
    return ""
}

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

    # Rows outward from the macro edge, the next row taking what overlaps in the first. Two SRAMs
    # that face each other fill one channel from its two sides, so the rows keep one record of
    # what stands in them.
    set first_row [lsearch -exact $row_heights [row_next_to $row_heights $edge $outward]]
    foreach capture [lsort -real -index 0 $captures] {
        lassign $capture pin_x inst
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set x [expr {round(($pin_x - $width / 2) / $site_width) * $site_width}]
        set spot [free_spot $first_row $outward $x $width]
        if {$spot eq ""} {
            error "no room at the pins of [$sram getName] for [$inst getName]"
        }
        lassign $spot x y
        $inst setOrient [dict get $rows $y]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        incr placed
    }
}
puts "sram registers: $placed placed at their pins"
