# Control spines: each PE's wide control nets reach its slices through actively strapped buffers

source flow/tile/common.tcl
open_stage 6_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_pitch [expr {round(3.78 * $dbu)}]

# A control net is one whose logic cone, within a few levels, starts only at its PE's control_q.
# Nets that feed at least 16 loads across at least 16 slices get a spine.
proc cone_starts {net depth} {
    set starts {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || $depth == 0} { return [list [$inst getName]] }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            lappend starts {*}[cone_starts [$input getNet] [expr {$depth - 1}]]
        }
        return $starts
    }
    foreach bterm [$net getBTerms] { lappend starts [$bterm getName] }
    return $starts
}

proc control_row {net} {
    set rows {}
    foreach start [cone_starts $net 4] {
        if {![regexp {^g_row\\\[(\d+)\\\]\.u_pe\.control_q} $start -> row]} { return -1 }
        lappend rows $row
    }
    set rows [lsort -unique $rows]
    expr {[llength $rows] == 1 ? $rows : -1}
}

proc sinks_of {net} {
    lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

proc inst_row {inst} { expr {[lindex [$inst getLocation] 1] / $::row_pitch} }

set spine_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set sinks [sinks_of $net]
    if {[llength $sinks] < 16} continue
    set rows [lsort -integer [lmap iterm $sinks { inst_row [$iterm getInst] }]]
    if {[lindex $rows end] - [lindex $rows 0] < 15} continue
    set row [control_row $net]
    if {$row < 0} continue
    lappend spine_nets [list $net $row]
}

# Active strapping, after "Improved control signal distribution for very wide VLSI data buses",
# section 2.3. The driver feeds a head inverter, whose shunt net runs up the spine to one strap
# inverter for every five slices. A cell net takes one driver, so each strap drives the loads of its
# own five slices rather than a control line shared with the other straps.
# Straps far from the head are larger, as the shunt reaches them later. The spacing of five slices
# and groups of at most eight keep every net within the kit's fanout limit of 8.
set master_by_size [dict create 1 sg13g2_inv_1 2 sg13g2_inv_2 4 sg13g2_inv_4]
set segment_slices 5
set group_limit 8
set spine_count 0
set strap_count 0
set report [open $tile_dir/reports/spines.txt w]
puts $report "net\tdriver\tPE\tloads\tstraps\tspine_x_um"

foreach item $spine_nets {
    lassign $item net row
    set base [slice_row $row 0]
    set sinks [sinks_of $net]
    set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]

    # Loads by segment of five slices, in chunks of at most eight
    set xs [lsort -integer [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]]
    set spine_x [lindex $xs [expr {[llength $xs] / 2}]]
    set segments [dict create]
    foreach iterm $sinks {
        set segment [expr {([inst_row [$iterm getInst]] - $base) / $segment_slices}]
        set segment [expr {min(max($segment, 0), $slice_rows / $segment_slices - 1)}]
        dict lappend segments $segment $iterm
    }
    set straps {}
    foreach segment [lsort -integer [dict keys $segments]] {
        set loads [dict get $segments $segment]
        for {set first 0} {$first < [llength $loads]} {incr first $group_limit} {
            lappend straps [list $segment [lrange $loads $first [expr {$first + $group_limit - 1}]]]
        }
    }

    # Head at the end of the spine nearest the driver
    set driver_row [inst_row [$driver getInst]]
    set head_segment [expr {$driver_row < $base + $slice_rows / 2 ? 0 : $slice_rows / $segment_slices - 1}]
    set reach [expr {$slice_rows / $segment_slices - 1}]

    set name "spine_$spine_count"
    foreach iterm $sinks { $iterm disconnect }
    set kept [list [get_nets [$net getName]]]
    set group_index 0
    for {set first 0} {$first < [llength $straps]} {incr first $group_limit} {
        set group [lrange $straps $first [expr {$first + $group_limit - 1}]]
        set shunt [odb::dbNet_create $block "${name}_shunt_$group_index"]
        set head [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] "${name}_head_$group_index"]
        [$head findITerm A] connect $net
        [$head findITerm Y] connect $shunt
        set head_y [expr {($base + $head_segment * $segment_slices + 2) * $row_pitch}]
        $head setLocation [expr {$spine_x + $group_index * 4 * $dbu}] $head_y
        $head setPlacementStatus PLACED

        set strap_index 0
        foreach strap $group {
            lassign $strap segment loads
            set distance [expr {abs($segment - $head_segment)}]
            set size [expr {$distance * 3 < $reach ? 1 : ($distance * 3 < 2 * $reach ? 2 : 4)}]
            set strap_name "${name}_strap_${group_index}_$strap_index"
            set segment_net [odb::dbNet_create $block $strap_name]
            set inst [odb::dbInst_create $block [$db findMaster [dict get $master_by_size $size]] "${strap_name}_inverter"]
            [$inst findITerm A] connect $shunt
            [$inst findITerm Y] connect $segment_net
            foreach iterm $loads { $iterm connect $segment_net }
            set strap_y [expr {($base + $segment * $segment_slices + 2) * $row_pitch}]
            $inst setLocation [expr {$spine_x + ($group_index * 4 + 2) * $dbu}] $strap_y
            $inst setPlacementStatus PLACED
            lappend kept [get_cells $strap_name] [get_nets $strap_name]
            incr strap_index
            incr strap_count
        }
        lappend kept [get_cells [$head getName]] [get_nets [$shunt getName]]
        incr group_index
    }

    # Repair leaves the spine as it was built
    set_dont_touch $kept
    puts $report [format "%s\t%s\t%d\t%d\t%d\t%.1f" [$net getName] [[$driver getInst] getName] $row \
        [llength $sinks] [llength $straps] \
        [expr {double($spine_x) / $dbu}]]
    incr spine_count
}
close $report
puts "Built $spine_count control spines with $strap_count straps"

# Reset and scan enable trees
# Both reach every flop of the tile. Each is split by place into groups of at most eight loads, and a
# buffer at the middle of each group drives it, level by level up to the port's buffer. This gives
# five levels for 2,400 flops, where buffering along the net gives a chain across the tile.
proc split_loads {loads axis} {
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc build_level {name loads} {
    global block db dbu tree_count
    if {[llength $loads] > 8} {
        set groups [list $loads]
        foreach axis {1 2 1} {
            set next {}
            foreach group $groups { lappend next {*}[split_loads $group $axis] }
            set groups $next
        }
        set loads [lmap group $groups { build_level $name $group }]
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / double([llength $loads]))}]
    set master [expr {[llength [lindex $loads 0]] == 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "${name}_tree_buffer_$tree_count"]
    set net [odb::dbNet_create $block "${name}_tree_$tree_count"]
    incr tree_count
    [$buffer findITerm X] connect $net
    foreach load $loads { [lindex $load 0] connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    list [$buffer findITerm A] $x $y buffer
}

foreach port {rst_n scan_en} {
    set net [[$block findBTerm $port] getNet]
    # A port buffer, where there is one, stays as the root
    set sinks [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $sinks] == 1 && [string match "sg13g2_buf*" [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $sinks 0] getInst] findITerm X] getNet]
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
        $iterm disconnect
    }
    set tree_count 0
    set top [build_level $port $loads]
    [lindex $top 0] connect $net
    puts "Built the $port tree: [llength $loads] loads, $tree_count buffers"
}

# Supplies of the new straps and buffers
global_connect

save_stage 7_spines
