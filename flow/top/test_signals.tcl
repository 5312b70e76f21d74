# Buffer trees of scan_en and test_mode, from their south pins to every load, built by position

set block [ord::get_db_block]
set db [ord::get_db]

# Limits
# A net of a tree drives at most the kit's fanout limit of eight pins. A tile input counts twice,
# because the global route stage puts an antenna diode beside it on the same net. No buffer drives
# a branch longer than the reach, so that edges stay sharp at the far end of a trunk.
set fanout 8
set reach 1000.0
set buffer_cell sg13g2_buf_8

# Row spans for placing each buffer at the nearest legal spot
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [$row getOrient]]
}

proc nearest_site {x y width} {
    set best ""
    set best_distance 1e12
    foreach span $::row_spans {
        lassign $span x0 y0 x1 orient
        set site_x [expr {min(max($x, $x0), $x1 - $width)}]
        set distance [expr {abs($site_x - $x) + abs($y0 - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $site_x $y0 $orient]
        }
    }
    return $best
}

# Points are lists of x, y, weight and the input pin to drive
proc total_weight {points} {
    set total 0
    foreach point $points { incr total [lindex $point 2] }
    return $total
}

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Cuts the longer side of the points' box where the weight divides as the parts do, and so on
# down to single parts of at most the capacity each
proc split_points {points parts capacity} {
    if {$parts == 1} {
        if {[total_weight $points] > $capacity} { error "part over capacity" }
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]

    set first [expr {$parts / 2}]
    set second [expr {$parts - $first}]
    set total [total_weight $sorted]
    set target [expr {double($total) * $first / $parts}]
    set cut -1
    set best 1e12
    set prefix 0
    for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
        incr prefix [lindex $sorted $index 2]
        if {$prefix > $first * $capacity} break
        if {$total - $prefix > $second * $capacity} continue
        if {abs($prefix - $target) < $best} {
            set best [expr {abs($prefix - $target)}]
            set cut $index
        }
    }
    if {$cut < 0} { error "no cut within capacity" }
    concat [split_points [lrange $sorted 0 $cut] $first $capacity] \
        [split_points [lrange $sorted [expr {$cut + 1}] end] $second $capacity]
}

# One buffer driving the given points, placed near (x, y); returns it as a point
proc add_buffer {signal role x y points} {
    set master [$::db findMaster $::buffer_cell]
    set name "${signal}_${role}_[incr ::buffer_count($signal)]"
    set inst [odb::dbInst_create $::block $master $name]
    # Nets take a suffix, since a Verilog module keeps nets and instances in one name space.
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm X] connect $net
    foreach point $points {
        set input [lindex $point 3]
        $input disconnect
        $input connect $net
    }
    lassign [nearest_site $x $y [ord::dbu_to_microns [$master getWidth]]] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $site_y]
    $inst setPlacementStatus PLACED
    lappend ::tree_parts($signal) $inst $net
    list $site_x $site_y 1 [$inst findITerm A]
}

# Equally spaced repeaters from a parent at (x, y) down to a child; returns the first one
proc repeat_towards {signal child x y count} {
    lassign $child child_x child_y
    for {set step $count} {$step > 0} {incr step -1} {
        set fraction [expr {double($step) / ($count + 1)}]
        set child [add_buffer $signal repeater [expr {$x + ($child_x - $x) * $fraction}] \
            [expr {$y + ($child_y - $y) * $fraction}] [list $child]]
    }
    return $child
}

proc repeaters_for {length} {
    expr {max(0, int(ceil($length / $::reach)) - 1)}
}

# Tree of one section with the given number of levels; a level with a single child is a plain
# stage, so that every load of every section sits the same number of buffers down
proc local_tree {signal points levels} {
    if {$levels == 1} {
        lassign [centre $points] x y
        return [add_buffer $signal leaf $x $y $points]
    }
    set capacity [expr {$::fanout ** ($levels - 1)}]
    set parts [expr {int(ceil(double([total_weight $points]) / $capacity))}]
    while {[catch {split_points $points $parts $capacity} groups]} {
        if {[incr parts] > $::fanout} {
            error "$signal: [llength $points] loads do not fit a tree of $levels levels"
        }
    }
    set children [lmap group $groups { local_tree $signal $group [expr {$levels - 1}] }]
    lassign [centre $children] x y
    add_buffer $signal branch $x $y $children
}

proc build_test_signal_tree {signal} {
    set net [$::block findNet $signal]
    set port [$::block findBTerm $signal]
    if {$net eq "NULL" || $port eq "NULL"} { error "no port $signal" }
    # Global placement left the net dont_touch, so that its repair would not buffer it first.
    $net setDoNotTouch 0

    # Loads
    # The tree starts from the bare net, so a buffer or a driver on it means a repair came first.
    set points {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set cell [lindex [get_lib_cells */[$master getName]] 0]
        if {![$iterm isInputSignal] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            error "$signal is buffered already, at [[$iterm getInst] getName] ([$master getName])"
        }
        lassign [$iterm getAvgXY] - x y
        set weight [expr {[[[$iterm getInst] getMaster] isBlock] ? 2 : 1}]
        lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $weight $iterm]
    }
    if {![llength $points]} { error "$signal drives nothing" }

    # Sections
    # The loads are cut into 2^n sections of equal width along the die, each no wider than the
    # reach. Every section gets a local tree of the same depth, enough for the heaviest one.
    set xs [lmap point $points { lindex $point 0 }]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $west, 1.0)}]
    set trunk_levels [expr {max(0, int(ceil(log($width / $::reach) / log(2))))}]
    set count [expr {1 << $trunk_levels}]
    for {set index 0} {$index < $count} {incr index} { set section($index) {} }
    foreach point $points {
        set index [expr {min($count - 1, int(([lindex $point 0] - $west) * $count / $width))}]
        lappend section($index) $point
    }
    set heaviest 0
    for {set index 0} {$index < $count} {incr index} {
        set heaviest [expr {max($heaviest, [total_weight $section($index)])}]
    }
    set local_levels 1
    while {$::fanout ** $local_levels < $heaviest} { incr local_levels }
    set nodes {}
    for {set index 0} {$index < $count} {incr index} {
        lappend nodes [expr {[llength $section($index)] ? [local_tree $signal $section($index) $local_levels] : {}}]
    }

    # Trunk
    # Neighbouring sections join in pairs, level by level, at a buffer midway between them, so
    # that both branches of a pair are equally long. Each branch of a level gets as many repeaters
    # as its longest branch needs.
    while {[llength $nodes] > 1} {
        set pairs {}
        set longest 0.0
        foreach {west_node east_node} $nodes {
            set children [lsearch -all -inline -not -exact [list $west_node $east_node] {}]
            lappend pairs $children
            if {[llength $children] == 2} {
                lassign $children a b
                set length [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 2}]
                set longest [expr {max($longest, $length)}]
            }
        }
        set repeaters [repeaters_for $longest]
        set nodes {}
        foreach children $pairs {
            if {![llength $children]} {
                lappend nodes {}
                continue
            }
            lassign [centre $children] x y
            set inputs [lmap child $children { repeat_towards $signal $child $x $y $repeaters }]
            lappend nodes [add_buffer $signal trunk $x $y $inputs]
        }
    }

    # Port buffer at the pin, with repeaters on the way to the trunk
    set box [$port getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [$box yMin]]
    set root [lindex $nodes 0]
    set length [expr {abs([lindex $root 0] - $pin_x) + abs([lindex $root 1] - $pin_y)}]
    set root [repeat_towards $signal $root $pin_x $pin_y [repeaters_for $length]]
    set port_buffer [add_buffer $signal port $pin_x $pin_y [list $root]]
    [lindex $port_buffer 3] connect $net
    foreach part [concat $::tree_parts($signal) [list $net]] {
        $part setDoNotTouch 1
    }

    puts [format "%s: %d loads in %d sections, %d buffers, %d levels under the trunk's %d" $signal \
        [llength $points] $count $::buffer_count($signal) $local_levels $trunk_levels]
}

# Trees
# Every buffer and net of a tree is dont_touch. The repairs would otherwise size and remove its
# buffers, and the one after global routing split two of its leaf nets in the crowded corner of
# the east strip, although each net met the fanout, slew and load limits.
foreach signal {scan_en test_mode} {
    build_test_signal_tree $signal
}
