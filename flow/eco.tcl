# ECO stage of a routed level, shared by the tile and the top

source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/hold_loads.tcl

set ::eco_modes {func bist shift}

# Scenes of every mode and corner
proc define_mode_scenes {sdc_pattern corner_views} {
    set ::clock_tree_built 1
    foreach mode $::eco_modes {
        read_sdc -mode $mode [format $sdc_pattern $mode]
        set_mode $mode
        set_propagated_clock [all_clocks]
        dict for {corner views} $corner_views {
            define_scene ${mode}_$corner -mode $mode -liberty $views
        }
    }
}

# Endpoint slacks of a scene, worst first
proc slack_paths {scene delay args} {
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $delay -format end -digits 3 {*}$args
    }
    set paths {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+).*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> endpoint slack]} {
            lappend paths [list $endpoint $slack]
        }
    }
    return [lsort -real -index 1 $paths]
}

# Slack and limits by scene
# Each side gives its worst slack, the total negative slack and the count of failing endpoints.
proc timing_figures {} {
    set figures {}
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        foreach {side delay} {setup max hold min} {
            set worst [slack_paths $name $delay -group_path_count 1]
            if {[llength $worst] == 0} {
                error "no $side paths in scene $name"
            }
            set failing [slack_paths $name $delay -slack_max -0.0005 -group_path_count 1000000 \
                -endpoint_path_count 1]
            set total 0.0
            foreach path $failing { set total [expr {$total + [lindex $path 1]}] }
            dict set figures $name $side [list [lindex $worst 0 1] $total [llength $failing]]
        }
        with_output_to_variable text {
            report_check_types -scenes $name -max_slew -max_capacitance -max_fanout -violators
        }
        set limits 0
        foreach line [split $text "\n"] {
            if {[string match "*(VIOLATED)*" $line]} { incr limits }
        }
        dict set figures $name limits $limits
    }
    return $figures
}

# A level is closed when every scene meets hold, the limits and setup with the slack asked of it
proc timing_closed {figures {setup_target 0.0}} {
    expr {[side_fails $figures setup $setup_target] == 0 && [side_fails $figures hold] == 0 &&
        [side_fails $figures limits] == 0}
}

# Scenes that miss setup, hold or limits; setup may be asked for more than zero
proc side_fails {figures side {target 0.0}} {
    set count 0
    dict for {scene values} $figures {
        if {$side eq "limits" ? [dict get $values limits] > 0 : [lindex [dict get $values $side] 0] < $target} {
            incr count
        }
    }
    return $count
}

# Cells, connections and wire lengths
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set masters {}
    set places {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master]} continue
        dict set masters [$inst getName] $master
        dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
    set pins {}
    set wires {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [$bterm getName]
        }
        dict set pins [$net getName] [lsort $terms]
        set wire [$net getWire]
        dict set wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    }
    return [dict create masters $masters places $places pins $pins wires $wires]
}

# Changes between two snapshots
proc layout_changes {before after} {
    set old [dict get $before masters]
    set new [dict get $after masters]
    set changes [dict create sized {} added {} removed {} moved {} nets {}]
    dict for {name master} $new {
        if {![dict exists $old $name]} {
            dict lappend changes added [list $name $master]
        } elseif {[dict get $old $name] ne $master} {
            dict lappend changes sized [list $name [dict get $old $name] $master]
        } elseif {[dict get $before places $name] ne [dict get $after places $name]} {
            dict lappend changes moved [list $name]
        }
    }
    dict for {name master} $old {
        if {![dict exists $new $name]} {
            dict lappend changes removed [list $name $master]
        }
    }

    set touched {}
    dict for {net terms} [dict get $after pins] {
        if {![dict exists $before pins $net] || [dict get $before pins $net] ne $terms} {
            dict set touched $net 1
        }
    }
    set block [ord::get_db_block]
    foreach kind {sized added moved} {
        foreach entry [dict get $changes $kind] {
            foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    dict set changes nets [lsort [dict keys $touched]]
    return $changes
}

# Legalization of the changed cells
# Unchanged cells are locked around detailed placement, so only new and resized cells move.
proc legalize_changes {before} {
    set old [dict get $before masters]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old $name] &&
            [dict get $old $name] eq [[$inst getMaster] getName] &&
            [dict get $before places $name] eq [concat [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Incremental route of the touched nets, with antenna repair
proc route_changes {nets top_layer drc_report} {
    set block [ord::get_db_block]
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    for {set round 0} {$round <= 3} {incr round} {
        if {$round > 0} {
            set antennas [check_antennas]
            if {$antennas == 0} break
            if {$round == 3} {
                error "$antennas antenna violations remain after the ECO's repair"
            }
            puts "antenna round $round: $antennas violations"
            repair_antennas sg13g2_antennanp -ratio_margin 10
        }
        detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
            -verbose 1
    }
    puts "rings or markers left: [open_wire_rings]"

    set report [open $drc_report]
    set violations [regexp -all {violation type:} [read $report]]
    close $report
    return $violations
}

# Other nets that the router moved
proc wires_moved {before after rerouted} {
    set moved {}
    dict for {net length} [dict get $after wires] {
        if {[dict exists $before wires $net] && [dict get $before wires $net] != $length &&
            $net ni $rerouted} {
            lappend moved $net
        }
    }
    return $moved
}

proc slack_text {values} {
    lassign $values worst total count
    format "%8.3f %9.3f %6d" $worst $total $count
}

# Stage report
proc write_eco_report {path level source rounds before after changes rerouted moved_wires} {
    set report [open $path w]
    puts $report "ECO of the routed $level, from $source (rounds of repair: $rounds)"
    puts $report ""
    puts $report [format "%-12s %-6s %8s %9s %6s   %8s %9s %6s" scene side "WNS" "TNS" fails "WNS" "TNS" fails]
    puts $report [format "%-12s %-6s %25s   %25s" "" "" "before (ns)" "after (ns)"]
    dict for {scene values} $before {
        foreach side {setup hold} {
            puts $report [format "%-12s %-6s %s   %s" $scene $side [slack_text [dict get $values $side]] \
                [slack_text [dict get $after $scene $side]]]
        }
        puts $report [format "%-12s %-6s %8d %16s   %8d" $scene limits [dict get $values limits] "" \
            [dict get $after $scene limits]]
    }
    puts $report ""

    if {$changes eq ""} {
        puts $report "No change: every mode and corner meets setup, hold and the slew, capacitance and fanout limits."
        close $report
        return
    }
    foreach {kind title} {sized "Cells sized" added "Cells added" removed "Cells removed" moved "Cells moved"} {
        set entries [dict get $changes $kind]
        puts $report "$title: [llength $entries]"
        foreach entry $entries {
            puts $report "  [join $entry {  }]"
        }
    }
    puts $report "Nets rerouted: [llength $rerouted]"
    foreach net $rerouted {
        puts $report "  $net"
    }
    puts $report "Other nets whose wires the router moved: [llength $moved_wires]"
    foreach net $moved_wires {
        puts $report "  $net"
    }
    close $report
}

set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Rounds of repair, each judged on a new extraction. The 6.06 ns top's first round reads worst,
# since hold repair pads paths whose wires it has just taken away, and the later rounds win it back.
set ::eco_rounds 5

# The stage
# A closed level is passed on as it is. Otherwise each round repairs, legalizes and routes the
# changes, and is judged on a new extraction, until every scene is met with setup_target in hand.
# The level fails only where it misses zero.
proc eco_stage {level folder reports source stage top_layer margin {setup_target 0.0}} {
    set report $reports/$stage.txt
    extract_corners
    set before [timing_figures]

    # Delay cells that the route stage's repair left ahead of a feedthrough's branch move first; the
    # first round then legalizes and routes them, and repairs any hold they leave. Chains are not
    # moved to their loads here: among the routed top's locked cells, 30 stream-input chains moved
    # 200 to 460 um were legalized far from both ends, and the round read -3.0 ns.
    set original [layout_snapshot]
    set moved [hold_behind_feedthrough]

    if {$moved == 0 && [timing_closed $before $setup_target]} {
        write_eco_report $report $level $source 0 $before $before {} {} {}
        foreach kind {odb def} {
            file copy -force $folder/$source.$kind $folder/$stage.$kind
            file mtime $folder/$stage.$kind [clock seconds]
        }
        write_verilog -remove_cells $::fill_cells $folder/$stage.v
        puts "ECO: no change, the routed $level meets every mode at both corners"
        return
    }

    remove_fillers
    set figures $before
    set rerouted {}
    set violations 0
    for {set round 1} {$round <= $::eco_rounds} {incr round} {
        set start [expr {$round == 1 ? $original : [layout_snapshot]}]
        global_route -start_incremental -allow_congestion
        if {[side_fails $figures limits] > 0} {
            repair_design
        }
        # Sizing alone first, buffers only for what sizing leaves
        if {[side_fails $figures setup $setup_target] > 0} {
            set fixed {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down}
            repair_timing_in_place -setup -setup_margin $margin -skip_buffering {*}$fixed
            repair_timing_in_place -setup -setup_margin $margin {*}$fixed
        }
        if {[side_fails $figures hold] > 0} {
            repair_missed_hold $margin
            hold_behind_feedthrough
        }
        legalize_changes $start

        set nets [dict get [layout_changes $start [layout_snapshot]] nets]
        set violations [route_changes $nets $top_layer $reports/${stage}_drc.rpt]
        set rerouted [lsort -unique [concat $rerouted $nets]]
        extract_corners
        set figures [timing_figures]
        set worst {}
        foreach side {setup hold} {
            set values {}
            dict for {scene entry} $figures {
                lappend values [lindex [dict get $entry $side] 0]
            }
            lappend worst $side [format %.3f [tcl::mathfunc::min {*}$values]]
        }
        puts "ECO round $round: [llength $nets] nets rerouted, $violations routing violations, worst $worst"
        if {[timing_closed $figures $setup_target] || ([llength $nets] == 0 && $round > 1)} break
    }
    set rounds [expr {min($round, $::eco_rounds)}]

    filler_placement $::fill_cells
    global_connect
    check_placement -verbose

    extract_corners
    set after [timing_figures]
    set final [layout_snapshot]
    write_eco_report $report $level $source $rounds $before $after [layout_changes $original $final] $rerouted \
        [wires_moved $original $final $rerouted]

    if {$violations != 0} {
        write_db $folder/${stage}_failed.odb
        error "ECO left $violations routing violations, see $report"
    }
    # A miss of timing is written out like a closed level: the layout checks judge its slack against
    # signoff/pending, so that a listed miss leaves a database for the checks, views and sign-off.
    if {![timing_closed $after]} {
        puts "ECO: the routed $level still misses timing after $rounds rounds, see $report"
    }
    write_db $folder/$stage.odb
    write_def $folder/$stage.def
    write_verilog -remove_cells $::fill_cells $folder/$stage.v
}
