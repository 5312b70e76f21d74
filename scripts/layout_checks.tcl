# Checks of a routed level, shared by the tile's and the top's check stages

source [file join [file dirname [info script]] pending.tcl]

set ::layout_faults {}

proc layout_fault {text} {
    lappend ::layout_faults $text
    puts "FAULT: $text"
}

# Timing gaps: unconstrained endpoints, unclocked registers, ports without budgets, loops
proc check_constraints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
            -generated_clocks
    }
    # Each gap is a warning line with its pins below it. An input port wired to nothing is listed
    # as an unconstrained endpoint; it only gets a note.
    set gaps {}
    set header ""
    set names {}
    foreach line [concat [split $text "\n"] [list "Warning: end"]] {
        if {[regexp {^Warning} $line]} {
            if {$header ne "" && ([llength $names] > 0 || ![string match "*endpoints*" $header])} {
                lappend gaps "$header [join $names {, }]"
            }
            set header $line
            set names {}
        } elseif {[regexp {^\s+(\S+)} $line -> name]} {
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
                ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
                puts "note: input $name is wired to nothing"
            } else {
                lappend names $name
            }
        } elseif {[string trim $line] ne "" && ![regexp {^\[INFO} $line]} {
            layout_fault "unparsed line of check_setup: $line"
        }
    }
    foreach gap $gaps { layout_fault "constraints leave a gap: $gap" }
}

# Every instance placed and legal; hard macros fixed, inside the die and on the manufacturing grid
proc check_instances {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED}} {
            layout_fault "[$inst getName] is not placed"
            continue
        }
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        if {$status ne "FIRM" && $status ne "FIXED" && $status ne "LOCKED"} {
            layout_fault "macro [$inst getName] is $status, not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
            [$box yMax] > [$die yMax]} {
            layout_fault "macro [$inst getName] leaves the die"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            layout_fault "macro [$inst getName] is off the manufacturing grid"
        }
    }
    if {[catch {check_placement -verbose} message]} {
        layout_fault "placement: $message"
    }
}

# Every supply pin of every instance on a supply net
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                if {$open < 10} {
                    layout_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
                incr open
            }
        }
    }
    if {$open >= 10} { layout_fault "$open supply pins are not connected in all" }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName]} message]} {
            layout_fault "supply net [$net getName] is not joined: $message"
        }
    }
}

# Every signal net with two pins or more carries wire, and the wire is whole
proc check_wires {} {
    set block [ord::get_db_block]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            if {$unrouted < 10} { layout_fault "net [$net getName] has no wire" }
            incr unrouted
        }
    }
    if {$unrouted >= 10} { layout_fault "$unrouted nets have no wire in all" }
    # A ring of wire on one net is no open, so it is listed and not counted.
    lassign [wiring_faults] faults text
    set rings [regexp -all -line {^Loop } $text]
    foreach line [split $text "\n"] {
        if {[string match "Loop *" $line]} { puts "note: ring of wire: $line" }
    }
    if {$faults - $rings > 0} {
        layout_fault "the wiring has [expr {$faults - $rings}] opens, dead ends or joints:\n$text"
    }
}

# The router's own rule check of the routed database
proc check_rules {report} {
    check_route_rules $report
    set file [open $report]
    set text [read $file]
    close $file
    if {[string trim $text] ne ""} {
        set count [regexp -all -line {violation type} $text]
        layout_fault "rule violations in $report ($count marked by type)"
    }
}

# Negative slack fails unless the pending list holds the row of its check, level and grade period,
# and the slack is no worse than the row's figure (setup_top_6.06, setup_top_kit_6.06 for the kit's
# cell library release).
proc check_slack {level pending scenes} {
    set rows [pending_rows $pending]
    set release [expr {[info exists ::env(LIBRARY_RELEASE)] ? $::env(LIBRARY_RELEASE) : "signoff"}]
    if {$release ni {signoff kit}} {
        error "LIBRARY_RELEASE is signoff or kit, not $release"
    }
    # The constraints would fall back to 6.06 ns, so a run without the period could be held to
    # the wrong grade's rows.
    if {![info exists ::env(CLOCK_PERIOD)] || [catch {pending_period $::env(CLOCK_PERIOD)} period]} {
        layout_fault "CLOCK_PERIOD names no grade period, so no pending row can be chosen"
        return
    }
    foreach fault [pending_row_faults $rows "^(setup|hold)_${level}(_|\$)"] {
        layout_fault "$pending: $fault"
    }
    foreach scene $scenes {
        foreach {kind delay} {setup max hold min} {
            set slack [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
            if {$slack eq ""} {
                layout_fault "no timed $kind path at $scene"
                continue
            }
            set where "at $scene with the $release libraries at $period ns"
            puts "worst $kind slack [format %.3f $slack] ns $where"
            if {$slack >= 0} continue
            set row [expr {$release eq "kit" ? "${kind}_${level}_kit_$period" : "${kind}_${level}_$period"}]
            switch [pending_verdict $rows $row $slack] {
                listed {
                    puts "pending: $kind slack [format %.3f $slack] ns $where is listed as $row"
                }
                worse {
                    layout_fault "$kind slack [format %.3f $slack] ns $where is worse than the\
                        [pending_figure [dict get $rows $row]] ns of $row in $pending"
                }
                unlisted {
                    layout_fault "$kind slack [format %.3f $slack] ns $where, and $pending has no row $row"
                }
            }
        }
    }
}

proc layout_verdict {level report} {
    set file [open $report w]
    if {[llength $::layout_faults]} {
        puts $file "FAIL $level: [llength $::layout_faults] faults"
        foreach fault $::layout_faults { puts $file $fault }
        close $file
        error "$level layout check: [llength $::layout_faults] faults, see $report"
    }
    puts $file "PASS $level"
    close $file
    puts "layout check of $level passed"
}
