# Functional ECO on the routed top: the gate-level patch applied to the base database with every
# other cell left in its place

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../eco.tcl
read_db $::env(RESULTS)/10_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS)
set started [clock seconds]
proc microns {value} { ord::dbu_to_microns $value }

# Legalization of the patch: every cell of the base is locked whatever its placement status, so
# that only cells the change adds move
proc legalize_patch {original} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {[dict exists [dict get $original masters] [$inst getName]] && $status ne "LOCKED" &&
            $status ne "NONE" && $status ne "UNPLACED"} {
            lappend held [list $inst $status]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $held {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
    set moved [moved_base_cells $original]
    if {[llength $moved]} {
        error "[llength $moved] cells of the base moved, such as [lrange $moved 0 4]"
    }
}

# Cells and nets of the base held for repair
# Repair sizes and places only cells that the change adds, and buffers only the nets that the change
# joins or makes (open_nets), so that it works on the paths the change joins and on no other.
proc hold_base {original open_nets} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists [dict get $original masters] [$inst getName]]} continue
        lappend held [list inst $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
    }
    set open {}
    foreach name $open_nets { dict set open $name 1 }
    foreach name [dict keys [dict get $original pins]] {
        if {[dict exists $open $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend held [list net $net [$net isDoNotTouch] {}]
        $net setDoNotTouch 1
    }
    return $held
}
proc release_base {held} {
    foreach entry $held {
        lassign $entry kind object touch status
        $object setDoNotTouch $touch
        if {$kind eq "inst"} { $object setPlacementStatus $status }
    }
}

# Nets of the paths into the endpoints that miss setup_target or hold, back to registers, blocks
# and ports: since the base met every mode at both library releases, these are the paths that the
# change has joined or loaded
proc failing_cone_nets {setup_target} {
    set endpoints {}
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        foreach {delay target} [list max $setup_target min 0.0] {
            foreach path [slack_paths $name $delay -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
                dict set endpoints [lindex $path 0] 1
            }
        }
    }
    set queue {}
    foreach endpoint [dict keys $endpoints] {
        foreach pin [get_pins -quiet $endpoint] { lappend queue [sta::sta_to_db_pin $pin] }
    }
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set master [[$driver getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} { lappend queue $input }
            }
        }
    }
    return [dict keys $nets]
}

# Cells of the base that stand elsewhere than in the base
proc moved_base_cells {original} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists [dict get $original places] $name] &&
            [dict get $original places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    return $moved
}

# Each mode and corner with sign-off's cell libraries and with the kit's newer release
read_liberty $::env(KIT_LIB_SLOW)
read_liberty $::env(KIT_LIB_FAST)
set eco_views $corner_views
foreach corner {slow fast} {
    set views [dict get $corner_views $corner]
    dict set eco_views kit_$corner [lreplace $views 0 0 $::env(KIT_LIB_[string toupper $corner])]
}
define_mode_scenes constraints/dentil_cgra_%s.sdc $eco_views

# Worst slack into the registers that the change joins, by scene
proc change_slack {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $pattern] { lappend pins $pin }
    }
    set figures {}
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        foreach {side delay} {setup max hold min} {
            set paths [slack_paths $name $delay -to $pins -group_path_count 1]
            dict set figures $name $side [expr {[llength $paths] ? [lindex $paths 0 1] : "none"}]
        }
    }
    return $figures
}
set joined_before {u_core_regs.read_data_hold*/D u_core_regs.error_hold*/D}
set joined_after [concat $joined_before {u_core_regs.fault_history*/D}]

extract_corners
set before [timing_figures]
set slack_before [change_slack $joined_before]
set original [layout_snapshot]

# Routing layers and the capacity held back on each, as at the outline's global route
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
foreach {layer adjustment} $::env(TOP_ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Fill cells, kept by name and place where no new cell needs their sites
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

# The patch
# Connections to nets of the base wait for the new cells' places, since each joins the branch of its
# buffer tree nearest to the cell.
set new_cells {}
set new_flops {}
set pending {}
set patch_nets {}
set removed 0
set patch [open $::env(PATCH)]
foreach line [split [read $patch] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line " "]
    set action [lindex $fields 0]
    switch $action {
        remove {
            lassign $fields - name master
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
                error "patch removes $name ($master), which the base does not hold"
            }
            # Dead cells go whatever their hold: a buffer kept from repair has nothing left to drive.
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
            dict set patch_nets [lindex $fields 1] 1
        }
        add {
            lassign $fields - name master kind
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend new_cells $inst
            if {$kind eq "register"} { lappend new_flops $inst }
        }
        connect - reconnect {
            lassign $fields - name pin net_name
            set inst [$block findInst $name]
            set iterm [$inst findITerm $pin]
            if {$action eq "reconnect"} { $iterm disconnect }
            if {$net_name eq "-"} continue
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { error "patch names net $net_name, which the base does not hold" }
            if {![dict exists $patch_nets $net_name] && ![$iterm isOutputSignal]} {
                lappend pending [list $inst $pin $net]
            } else {
                $iterm connect $net
            }
        }
        default { error "unread patch line: $line" }
    }
}
close $patch

# Scan enables of the new flops, from the scan_en tree like the clock and reset pins
foreach flop $new_flops {
    lappend pending [list $flop SCE [$block findNet scan_en]]
}

# Nets that lost every pin with the removed cells
set emptied 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
        continue
    }
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
    if {$drivers == 0} {
        error "net [$net getName] has loads and no driver after the patch"
    }
}
puts "patch: [llength $new_cells] cells added, $removed removed, $emptied emptied nets destroyed"

# Places of the new cells
# Each new cell starts at the mean of the pins it joins on base nets of small fanout and of the new
# cells it shares a net with, relaxed a few times, then is legalized with every base cell locked.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
set anchors {}
foreach inst $new_cells { dict set anchors $inst {} }
foreach entry $pending {
    lassign $entry inst pin net
    if {[llength [$net getITerms]] > 12} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict lappend anchors $inst [pin_place $iterm] }
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[lsearch -exact $new_cells [$other getInst]] < 0} {
                dict lappend anchors $inst [pin_place $other]
            }
        }
    }
}
set places {}
foreach inst $new_cells {
    set points [dict get $anchors $inst]
    if {[llength $points]} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set places $inst [list $x $y [llength $points]]
    }
}
# A new cell that drives a base register's input stands at that input: the register and the cone it
# kept lie there, and the cell's other inputs come from afar whatever its place.
set pinned {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {[$load isInputSignal] && [lsearch -exact $new_cells $register] < 0 &&
                [string match sg13g2_sdf* [[$register getMaster] getName]]} {
                lassign [pin_place $load] x y
                dict set places $inst [list $x $y 1]
                dict set pinned $inst 1
            }
        }
    }
}
puts "new cells at the register input they drive: [dict size $pinned]"
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $pinned $inst]} continue
        set xs {}
        set ys {}
        if {[dict exists $places $inst]} {
            lassign [dict get $places $inst] x y weight
            if {$weight > 0} { lappend xs {*}[lrepeat $weight $x]; lappend ys {*}[lrepeat $weight $y] }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbor [$other getInst]
                if {$neighbor ne $inst && [dict exists $places $neighbor]} {
                    lappend xs [lindex [dict get $places $neighbor] 0]
                    lappend ys [lindex [dict get $places $neighbor] 1]
                }
            }
        }
        if {[llength $xs] == 0} continue
        set weight [expr {[dict exists $places $inst] ? [lindex [dict get $places $inst] 2] : 0}]
        dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $weight]
    }
}
set targets {}
foreach inst $new_cells {
    if {![dict exists $places $inst]} { error "[$inst getName] joins nothing that has a place" }
    lassign [dict get $places $inst] x y
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set targets $inst [list $x $y]
}
# Free sites beside each new cell keep the pins of the patch apart, since its cells gather in the
# south strip's middle, where the routing is densest.
set_placement_padding -instances $new_cells -left 3 -right 3
legalize_patch $original
set_placement_padding -instances $new_cells -left 0 -right 0
set displaced {}
foreach inst $new_cells {
    lassign [dict get $targets $inst] x y
    lassign [$inst getLocation] nx ny
    lappend displaced [list [$inst getName] [microns [expr {abs($nx - $x) + abs($ny - $y)}]]]
}
set displaced [lsort -real -decreasing -index 1 $displaced]
puts "new cells legalized at most [format %.1f [lindex $displaced 0 1]] um from their targets"
foreach entry [lrange $displaced 0 4] { puts "  [lindex $entry 0] [format %.1f [lindex $entry 1]] um" }

# Branches of a buffer tree: the net and every net behind its buffers
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|clkbuf)_} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [pin_place $iterm] }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

set joined {}

# Clocks of the new flops: new leaves beside the tree's own
# Every leaf near the core registers already clocks 8 registers, the fanout limit, and the nearest
# leaves with room stand up to 2.8 mm away in the south strip's west end, so joining those took 15
# clock nets across the strip, the densest part of the top. Instead the new flops are taken in groups
# of up to 8 along the strip, and each group gets a leaf buffer of its own, of the master of the
# leaves beside it, on the nearest net of the tree's last level with room. The new flops are then
# clocked through as many buffers as their neighbours, and no cell or sink of the tree changes.
set leaf_joins {}
set data_pending {}
foreach entry $pending {
    lassign $entry inst pin net
    if {$pin eq "CLK"} {
        lappend leaf_joins $entry
    } else {
        lappend data_pending $entry
    }
}
set pending $data_pending
proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set leaves {}
set leaf_parents {}
foreach {clock_name} [lsort -unique [lmap entry $leaf_joins {[lindex $entry 2] getName}]] {
    foreach branch [tree_nets [$block findNet $clock_name]] {
        if {![clocks_registers $branch]} continue
        foreach iterm [$branch getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
                set parent [[$buffer findITerm A] getNet]
                lappend leaves [list $buffer $parent]
                dict set leaf_parents [$parent getName] $parent
            }
        }
    }
}
set by_x [lsort -integer -index 1 [lmap entry $leaf_joins {
    list $entry [lindex [pin_place [[lindex $entry 0] findITerm CLK]] 0]}]]
set groups {}
set count [llength $by_x]
set group_count [expr {($count + 7) / 8}]
for {set index 0} {$index < $group_count} {incr index} {
    set first [expr {$index * $count / $group_count}]
    set last [expr {($index + 1) * $count / $group_count - 1}]
    lappend groups [lmap item [lrange $by_x $first $last] {lindex $item 0}]
}
set new_leaves {}
foreach group $groups {
    set xs {}; set ys {}
    foreach entry $group {
        lassign [pin_place [[lindex $entry 0] findITerm CLK]] x y
        lappend xs $x; lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # The nearest leaf gives the master; the nearest parent net with room takes the new leaf
    set model ""
    set model_distance 1e18
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $model_distance} { set model [lindex $leaf 0]; set model_distance $distance }
    }
    set parent ""
    set parent_distance 1e18
    dict for {name candidate} $leaf_parents {
        if {[load_count $candidate] >= 8} continue
        set place [driver_place $candidate]
        if {$place eq ""} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $parent_distance} { set parent $candidate; set parent_distance $distance }
    }
    if {$parent eq ""} { error "no net of the clock tree's last level has room for a new leaf" }
    set name eco_clkbuf_leaf_[llength $new_leaves]
    set buffer [odb::dbInst_create $block [$model getMaster] $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set held [$parent isDoNotTouch]
    $parent setDoNotTouch 0
    [$buffer findITerm A] connect $parent
    $parent setDoNotTouch $held
    [$buffer findITerm X] connect $leaf_net
    foreach entry $group {
        [[lindex $entry 0] findITerm CLK] connect $leaf_net
        lappend joined [list [[lindex $entry 0] getName]/CLK [[lindex $entry 2] getName] [$leaf_net getName] \
            [format %.1f [microns [expr {abs([lindex [pin_place [[lindex $entry 0] findITerm CLK]] 0] - $x) + \
            abs([lindex [pin_place [[lindex $entry 0] findITerm CLK]] 1] - $y)}]]]]
    }
    lappend new_cells $buffer
    lappend new_leaves [list $name [[$buffer getMaster] getName] [$parent getName] [llength $group] \
        [format %.1f [microns $parent_distance]] [format "%.1f %.1f" [microns $x] [microns $y]]]
}
puts "clock: [llength $leaf_joins] new flops on [llength $new_leaves] new leaves"
foreach leaf $new_leaves { puts "  [join $leaf {  }]" }

# Joins to the base: the nearest branch with room under the fanout limit of 8.
set splits {}
foreach entry $pending {
    lassign $entry inst pin net
    set clock_pin [expr {$pin eq "CLK"}]
    lassign [pin_place [$inst findITerm $pin]] x y
    set best ""
    set best_distance 1e18
    foreach branch [tree_nets $net] {
        if {[load_count $branch] >= 8} continue
        if {$clock_pin} {
            set leaf 0
            foreach iterm [$branch getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
                    [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
            }
            if {!$leaf} continue
        }
        set place [driver_place $branch]
        if {$place eq ""} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best $branch
            set best_distance $distance
        }
    }
    # Every branch full: a new buffer on the nearest one takes over its load nearest the pin.
    if {$best eq "" && !$clock_pin} {
        set full ""
        set full_distance 1e18
        foreach branch [tree_nets $net] {
            set place [driver_place $branch]
            if {$place eq ""} continue
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance < $full_distance} {
                set full $branch
                set full_distance $distance
            }
        }
        set moved ""
        set moved_distance 1e18
        foreach iterm [$full getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_place $iterm] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $moved_distance} {
                set moved $iterm
                set moved_distance $distance
            }
        }
        set split_name eco_split_[llength $splits]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $split_name]
        set split_net [odb::dbNet_create $block ${split_name}_net]
        lassign [pin_place $moved] lx ly
        $buffer setLocation [expr {($x + $lx) / 2}] [expr {($y + $ly) / 2}]
        $buffer setPlacementStatus PLACED
        set held [$full isDoNotTouch]
        $full setDoNotTouch 0
        [$buffer findITerm A] connect $full
        $full setDoNotTouch $held
        $moved disconnect
        $moved connect $split_net
        [$buffer findITerm X] connect $split_net
        lappend new_cells $buffer
        lappend splits [list $split_name [$full getName] [[$moved getInst] getName]/[[$moved getMTerm] getName]]
        set best $split_net
        set best_distance $moved_distance
    }
    if {$best eq ""} { error "no branch of [$net getName] has room for [$inst getName]/$pin" }
    set held [$best isDoNotTouch]
    $best setDoNotTouch 0
    [$inst findITerm $pin] connect $best
    $best setDoNotTouch $held
    lappend joined [list [$inst getName]/$pin [$net getName] [$best getName] [format %.1f [microns $best_distance]]]
}

if {[llength $splits] || [llength $new_leaves]} {
    legalize_patch $original
}

# Scan chains
# Each chain is walked from its scan input. A new flop goes into the top's clk chain of the nearest
# flop, right after it, so that no chain ends on a new flop or on a synchronizer's first stage.
proc next_scan_pin {net} {
    # Through the port buffers, the delay cells of hold repair and the inverter pairs of setup repair
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
            if {[regexp {^sg13g2_(buf_|dlygate|inv_)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return ""
}
proc next_flop {net} {
    set iterm [next_scan_pin $net]
    return [expr {$iterm eq "" ? "" : [$iterm getInst]}]
}
proc walk_chain {block chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set flop [next_flop $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    return $flops
}
set regions {}
set report [open $reports/scan_chains.txt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)} $line -> chain region]} { dict set regions $chain $region }
}
close $report
set chain_of {}
foreach chain [dict keys $regions] {
    foreach flop [lrange [walk_chain $block $chain] 0 end-1] {
        if {[dict get $regions $chain] ne "apb"} { dict set chain_of $flop $chain }
    }
}
set stitched {}
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e18
    dict for {candidate chain} $chain_of {
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no scan chain of the top's clk flops to take [$flop getName]" }
    set chain [dict get $chain_of $best]
    set follower [next_scan_pin [[$best findITerm Q] getNet]]
    set link [$follower getNet]
    set own [[$flop findITerm Q] getNet]
    $follower disconnect
    [$flop findITerm SCD] connect $link
    $follower connect $own
    dict set chain_of $flop $chain
    lappend stitched [list [$flop getName] $chain [$best getName] [format %.1f [microns $best_distance]]]
}

set report [open $reports/11_scan_chains.txt w]
dict for {chain region} $regions {
    set flops [walk_chain $block $chain]
    puts $report [format "chain %2d  %-6s %5d flops  first %s  last %s" $chain $region [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Repair of what the change joins, before its routes
# Every base cell is held, and every base net but those that the change joins and those on paths
# into endpoints that miss their targets, so repair only sizes new cells and buffers those nets; the
# new nets of wide fanout (the shared selects, the new flops' set and clear) get their trees here,
# and the long joins their repeaters. Parasitics are estimated from the placement for this step.
estimate_parasitics -placement
set held_cells [hold_base $original [concat [dict get [layout_changes $original [layout_snapshot]] nets] \
    [failing_cone_nets 0.05]]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
repair_design -slew_margin 20 -cap_margin 20
release_base $held_cells
puts "base cells moved by repair: [llength [moved_base_cells $original]]"
legalize_patch $original

# Supplies of the new cells, then every net whose pins changed routed again
global_connect
set nets [dict get [layout_changes $original [layout_snapshot]] nets]

# Touched nets by the half perimeter of their pins' box, the longest first, before they are routed
set spans {}
foreach name $nets {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_place $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength [$net getBTerms]]} {
        lassign [driver_place $net] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$ys]] x0 x1 y0 y1
    lappend spans [list $name [format %.1f [microns [expr {$x1 - $x0 + $y1 - $y0}]]] [llength [$net getITerms]] \
        [format "%.0f-%.0f" [microns $x0] [microns $x1]] [format "%.0f-%.0f" [microns $y0] [microns $y1]]]
}
set report [open $reports/11_change_spans.txt w]
puts $report "Nets whose pins the change touches, before routing (net, half perimeter um, pins, x um, y um)"
foreach entry [lsort -real -decreasing -index 1 $spans] { puts $report "  [join $entry {  }]" }
close $report
set violations [route_changes $nets Metal5 $reports/11_change_drc.rpt]

# Repair on the routed wires
# The joins load base nets with wire that the placement's estimate undercounts, so each round times
# the routed change on a new extraction and repairs what it misses, again with the base's cells and
# its nets held but for those that the change joins and those on failing paths, then legalizes and routes what the round changed. The stage asks 0.03 ns
# of setup, as the top's ECO stage does, and repairs the limits again after the hold buffers.
set repair_rounds 0
for {set round 1} {$round <= 3} {incr round} {
    extract_corners
    set figures [timing_figures]
    if {[timing_closed $figures 0.03] || $violations != 0} break
    incr repair_rounds
    set start [layout_snapshot]
    global_route -start_incremental -allow_congestion
    set held_cells [hold_base $original [concat $nets [failing_cone_nets 0.03]]]
    if {[side_fails $figures limits] > 0} {
        repair_design -slew_margin 20 -cap_margin 20
    }
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin 0.05
    repair_design -slew_margin 20 -cap_margin 20
    release_base $held_cells
    puts "base cells moved by repair: [llength [moved_base_cells $original]]"
    legalize_patch $original
    set round_nets [dict get [layout_changes $start [layout_snapshot]] nets]
    set violations [route_changes $round_nets Metal5 $reports/11_change_drc.rpt]
    set nets [lsort -unique [concat $nets $round_nets]]
    puts "repair round $round: [llength $round_nets] nets routed again, $violations routing violations"
}

# Fill: the base's fill cells where they still fit, new ones in the gaps
set occupied {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set row [$box yMin]
    if {![dict exists [dict get $original masters] [$inst getName]]} {
        dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
}
set kept_fill 0
set taken_fill {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set master_object [$db findMaster $master]
    set right [expr {$x + [$master_object getWidth]}]
    set clash 0
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set clash 1; break }
        }
    }
    if {$clash} {
        lappend taken_fill $name
        continue
    }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept_fill
}
filler_placement -prefix ECO_FILLER_ $::fill_cells
global_connect
check_placement -verbose
puts "fill: $kept_fill base fill cells kept, [llength $taken_fill] taken out"

# Timing after the change, with both library releases
extract_corners
set after [timing_figures]
set slack_after [change_slack $joined_after]
set final [layout_snapshot]
set changes [layout_changes $original $final]
write_eco_report $reports/11_change.txt top 10_final $repair_rounds $before $after $changes $nets \
    [wires_moved $original $final $nets]

set report [open $reports/11_change_joins.txt w]
puts $report "Worst slack into the registers that the change joins (ns)"
puts $report [format "%-12s %-6s %10s %10s" scene side before after]
dict for {scene values} $slack_before {
    foreach side {setup hold} {
        puts $report [format "%-12s %-6s %10s %10s" $scene $side [dict get $values $side] \
            [dict get $slack_after $scene $side]]
    }
}
puts $report ""
puts $report "Pins joined to base nets (pin, net in the patch, branch taken, distance in um)"
foreach entry $joined { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "Buffers added where every branch of a base net was full (buffer, net, load moved to it)"
foreach entry $splits { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "New flops stitched (flop, chain, after flop, distance in um)"
foreach entry $stitched { puts $report "  [join $entry {  }]" }
puts $report ""
puts $report "Base fill cells taken out: [llength $taken_fill]"
foreach name $taken_fill { puts $report "  $name" }
puts $report ""
puts $report "Run time: [expr {([clock seconds] - $started) / 60.0}] minutes"
close $report

if {$violations != 0 || ![timing_closed $after]} {
    write_db $::env(RESULTS)/11_change_failed.odb
    error "the change left $violations routing violations or missed timing, see $reports/11_change.txt"
}
write_db $::env(RESULTS)/11_change.odb
write_def $::env(RESULTS)/11_change.def
write_verilog -remove_cells $::fill_cells $::env(RESULTS)/11_change.v
