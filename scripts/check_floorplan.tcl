# Holds a placed level to the floorplan and scan targets of the plan.
# Run in OpenROAD: LEVEL (tile or top), DEF, LEFS (technology first) and ROUTING_TOP in the environment.
# Prints one line per finding and FLOORPLAN PASS or FLOORPLAN FAIL last; exits 1 on a failure.

set level $::env(LEVEL)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set failures 0

proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

proc pass {text} {
    puts "PASS  $text"
}

proc um {value} {
    expr {$value / $::dbu}
}

# Pin side: the die edge nearest the pin's centre
proc pin_side {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list [list west $x] [list east [expr {$::die_width - $x}]] \
        [list south $y] [list north [expr {$::die_height - $y}]]]
    return [lindex [lsort -real -index 1 $distances] 0 0]
}

proc pin_layer {term} {
    [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName
}

proc pin_centre_y {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    um [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Expected side of every signal port by pattern, first match wins
proc check_sides {rules} {
    set wrong {}
    set count 0
    foreach term [$::block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set expected ""
        foreach {pattern side} $rules {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        if {$expected eq ""} {
            lappend wrong "$name (no rule)"
            continue
        }
        if {[llength [$term getBPins]] == 0} {
            lappend wrong "$name (no pin)"
            continue
        }
        incr count
        set side [pin_side $term]
        if {$side ne $expected} {
            lappend wrong "$name on $side, not $expected"
        }
    }
    if {[llength $wrong]} {
        fail "pin sides: [llength $wrong] wrong, e.g. [lrange $wrong 0 4]"
    } else {
        pass "pin sides: $count pins on their planned edges"
    }
}

# Standard-cell area over the free core area
proc cell_utilization {} {
    set cells 0.0
    set macros 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$::block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    list $cells $macros $core_area
}

# Every flop a scan flop
proc check_scan {} {
    set plain {}
    set scan 0
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $name]} {
            incr scan
        } elseif {[string match sg13g2_df* $name]} {
            lappend plain [$inst getName]
        }
    }
    if {$scan == 0 || [llength $plain]} {
        fail "scan: $scan scan flops, [llength $plain] plain flops, e.g. [lrange $plain 0 2]"
    } else {
        pass "scan: every one of $scan flops is a scan flop"
    }
}

# Routing layers: no pin above the level's top layer
proc check_layers {top_layer} {
    set tech [ord::get_db_tech]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set high {}
    foreach term [$::block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high [$term getName]
                }
            }
        }
    }
    if {[llength $high]} {
        fail "layers: [llength $high] signal pins above $top_layer"
    } else {
        pass "layers: signal pins on $top_layer or below"
    }
}

if {$level eq "tile"} {

    # Utilization
    lassign [cell_utilization] cells macros core_area
    set utilization [expr {100.0 * $cells / $core_area}]
    if {$utilization < 60.0 || $utilization > 76.0} {
        fail [format "utilization: %.1f%% of the core, planned 68%% before the clock tree and repair" $utilization]
    } else {
        pass [format "utilization: %.1f%% of the core" $utilization]
    }

    # Pin sides
    check_sides {
        west_* west
        east_* east
        * south
    }

    # Links at one height on both edges, on Metal3
    set unmatched {}
    set off_layer {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {![regexp {^west_(data_in|ft_in|data_out|ft_out)\[(\d+)\]$} $name -> kind index]} continue
        set partner [dict get {data_in east_data_out ft_in east_ft_out data_out east_data_in ft_out east_ft_in} $kind]
        set other [$block findBTerm "$partner\[$index\]"]
        if {$other eq "NULL" || abs([pin_centre_y $term] - [pin_centre_y $other]) > 0.01} {
            lappend unmatched $name
        }
        foreach check [list $term $other] {
            if {$check ne "NULL" && [pin_layer $check] ne "Metal3"} {
                lappend off_layer [$check getName]
            }
        }
    }
    if {[llength $unmatched] || [llength $off_layer]} {
        fail "links: [llength $unmatched] not level with their partner, [llength $off_layer] off Metal3"
    } else {
        pass "links: every west pin level with its east partner, on Metal3"
    }

    # Clock at the middle of the south edge
    set clock [$block findBTerm clk]
    set box [[lindex [$clock getBPins] 0] getBBox]
    set clock_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {abs($clock_x - $die_width / 2) > 0.05 * $die_width} {
        fail [format "clock pin at x = %.1f um, not the middle of %.1f um" $clock_x $die_width]
    } else {
        pass [format "clock pin at the middle of the south edge (x = %.1f um)" $clock_x]
    }

} else {

    # Utilization of the strips
    lassign [cell_utilization] cells macros core_area
    set utilization [expr {100.0 * $cells / ($core_area - $macros)}]
    puts [format "INFO  cells %.0f um2, macros %.0f um2, core %.0f um2" $cells $macros $core_area]
    if {$utilization > 62.0} {
        fail [format "utilization: %.1f%% of the free core, planned 62%% at most" $utilization]
    } else {
        pass [format "utilization: %.1f%% of the free core" $utilization]
    }

    # Pin sides
    check_sides {
        s_axis_* west
        m_axis_* east
        * south
    }

    # Tiles in one row with plain channels
    set tiles {}
    for {set k 0} {$k < 6} {incr k} {
        set inst [$block findInst "u_tile_$k"]
        if {$inst eq "NULL"} {
            fail "tiles: u_tile_$k missing"
            continue
        }
        lappend tiles $inst
    }
    set row_y [[lindex $tiles 0] getLocation]
    set gaps {}
    set bad_row {}
    for {set k 0} {$k < [llength $tiles]} {incr k} {
        set inst [lindex $tiles $k]
        if {[$inst getOrient] ne "R0" || [lindex [$inst getLocation] 1] != [lindex $row_y 1]} {
            lappend bad_row [$inst getName]
        }
        if {$k > 0} {
            set west_box [[lindex $tiles [expr {$k - 1}]] getBBox]
            lappend gaps [um [expr {[[$inst getBBox] xMin] - [$west_box xMax]}]]
        }
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    set narrowest [tcl::mathfunc::min {*}$gaps]
    if {[llength $bad_row] || $widest > 25.0 || $narrowest < 0.0} {
        fail "tiles: out of row or orientation [list $bad_row], channels $gaps um (at most 25)"
    } else {
        pass "tiles: one row west to east, R0, channels $gaps um"
    }

    # Channels plain: no standard cell between two tiles
    set in_channels {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set k 1} {$k < [llength $tiles]} {incr k} {
            set west_box [[lindex $tiles [expr {$k - 1}]] getBBox]
            set east_box [[lindex $tiles $k] getBBox]
            if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] &&
                [$box yMin] >= [$west_box yMin] && [$box yMax] <= [$west_box yMax]} {
                lappend in_channels [$inst getName]
            }
        }
    }
    if {[llength $in_channels]} {
        fail "channels: [llength $in_channels] cells between tiles, e.g. [lrange $in_channels 0 2]"
    } else {
        pass "channels: no cell between tiles"
    }

    # Memories: each buffer in its end strip and level with its PE row, each configuration RAM
    # under a buffer column with its pins south
    set west_edge [[lindex $tiles 0] getBBox]
    set east_edge [[lindex $tiles end] getBBox]
    set pe_bottom [expr {[um [$west_edge yMin]] + $::env(TILE_BAND_ROWS) * 3.78}]
    set pe_height [expr {($::env(TILE_LOGIC_ROWS) + 40) * 3.78}]
    set misplaced {}
    for {set r 0} {$r < 4} {incr r} {
        set row_low [expr {$pe_bottom + $r * $pe_height}]
        set row_high [expr {$row_low + $pe_height}]
        foreach {pattern side} [list "u_in_buffer_$r*" west "u_out_buffer_$r*" east] {
            set found 0
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
                set found 1
                set box [$inst getBBox]
                if {$side eq "west" && [$box xMax] > [$west_edge xMin]} { lappend misplaced [$inst getName] }
                if {$side eq "east" && [$box xMin] < [$east_edge xMax]} { lappend misplaced [$inst getName] }
                set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {$centre < $row_low || $centre > $row_high} {
                    lappend misplaced [format "%s centre at %.1f, PE row %d at %.1f to %.1f" \
                        [$inst getName] $centre $r $row_low $row_high]
                }
            }
            if {!$found} { lappend misplaced "$pattern missing" }
        }
    }
    set configs 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_config_ram_* [$inst getName]]} continue
        incr configs
        set box [$inst getBBox]
        if {[$box xMax] > [$west_edge xMin] && [$box xMin] < [$east_edge xMax]} {
            lappend misplaced "[$inst getName] under the tile row"
        }
        if {[$inst getOrient] ni {R0 MY}} { lappend misplaced "[$inst getName] [$inst getOrient], pins not south" }
    }
    if {$configs != 2} { lappend misplaced "$configs configuration RAMs" }
    set middle [um [expr {([$west_edge xMin] + [$east_edge xMax]) / 2}]]
    foreach port {clk rst_n} {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($x - $middle) > 20.0} { lappend misplaced [format "%s at x = %.1f, not under the middle of the tile row" $port $x] }
    }
    if {[llength $misplaced]} {
        fail "memories: $misplaced"
    } else {
        pass "memories: buffers in the end strips level with their PE rows, configuration RAMs in the end strips with pins south, clk and rst_n under the middle of the tile row"
    }
}

check_scan
check_layers $::env(ROUTING_TOP)

if {$failures} {
    puts "FLOORPLAN FAIL $level: $failures findings"
    exit 1
}
puts "FLOORPLAN PASS $level"
exit 0
