# Setup and hold across both levels by mode and corner, and the summary of the twelve sessions

set modes {func bist shift}
# Corners with sign-off's cell libraries, then with the kit's own release
set corners {slow fast kit_slow kit_fast}
set pairs {0-1 1-2 2-3 3-4 4-5}
set hops {0-2 1-3 2-4 3-5}

if {![info exists ::env(FLAT_SUMMARY)] || $::env(FLAT_SUMMARY) ne "1"} {
    source [file join [file dirname [info script]] flat_design.tcl]
    source [file join [file dirname [info script]] pending.tcl]
    if {![info exists ::env(CLOCK_PERIOD)] || [catch {pending_period $::env(CLOCK_PERIOD)} period]} {
        fail "CLOCK_PERIOD names no grade period"
    }
    if {[info exists ::env(LIBRARY_RELEASE)] && $::env(LIBRARY_RELEASE) eq "kit"} {
        set corner kit_$corner
    } elseif {[info exists ::env(LIBRARY_RELEASE)] && $::env(LIBRARY_RELEASE) ne "signoff"} {
        fail "LIBRARY_RELEASE is signoff or kit, not $::env(LIBRARY_RELEASE)"
    }

    proc ns {seconds} { sta::time_sta_ui $seconds }

    # Worst path between two sets of pins, as slack and the path's ends; "none" where no path is timed
    proc worst {side from to} {
        set worst none
        set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $from]} {
            lappend options -from $from -to $to
        }
        foreach end [find_timing_paths {*}$options] {
            set slack [get_property $end slack]
            if {$worst eq "none" || $slack < [lindex $worst 0]} {
                set start [get_full_name [get_property $end startpoint]]
                set worst [list $slack $start [get_full_name [get_property $end endpoint]]]
            }
        }
        return $worst
    }

    set figures {}
    dict set figures setup_wns [ns [sta::worst_slack_cmd max]]
    dict set figures setup_tns [ns [sta::total_negative_slack_cmd max]]
    dict set figures setup_failing [sta::endpoint_violation_count max]
    dict set figures hold_wns [ns [sta::worst_slack_cmd min]]
    dict set figures hold_tns [ns [sta::total_negative_slack_cmd min]]
    dict set figures hold_failing [sta::endpoint_violation_count min]

    # Worst paths of the session
    dict set figures setup_path [worst max {} {}]
    dict set figures hold_path [worst min {} {}]
    set paths $checks_dir/flat/${mode}_${corner}_paths.txt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap} \
        -digits 3 > $paths
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap} \
        -digits 3 >> $paths

    # Register pins by part: each tile, and the top with its SRAMs
    set launch {}
    set capture {}
    foreach pin [all_registers -clock_pins] {
        dict lappend launch [part_of [get_full_name $pin]] $pin
    }
    foreach pin [all_registers -data_pins] {
        dict lappend capture [part_of [get_full_name $pin]] $pin
    }
    foreach part [concat $tiles top] {
        if {![dict exists $launch $part] || ![dict exists $capture $part]} {
            fail "no registers found in $part"
        }
    }

    # Tile-to-tile links
    # A link pair k-j holds the paths both ways between neighbours, a hop k-j those that cross
    # tile k+1 on its feedthrough. The worst path of each direction is kept.
    set links {}
    foreach pair [concat $pairs $hops] {
        lassign [split $pair -] west east
        foreach {from to} [list $west $east $east $west] {
            foreach side {min max} {
                set path [worst $side [dict get $launch u_tile_$from] [dict get $capture u_tile_$to]]
                dict set links $pair $from>$to $side $path
            }
        }
    }

    # Between the top and the tiles
    set all_tile_launch [concat {*}[lmap tile $tiles {dict get $launch $tile}]]
    set all_tile_capture [concat {*}[lmap tile $tiles {dict get $capture $tile}]]
    foreach side {min max} {
        dict set links top top>tiles $side [worst $side [dict get $launch top] $all_tile_capture]
        dict set links top tiles>top $side [worst $side $all_tile_launch [dict get $capture top]]
    }

    set output [open $checks_dir/flat/${mode}_${corner}.txt w]
    puts $output [list period $period]
    puts $output [list notes $flat_notes]
    puts $output [list figures $figures]
    puts $output [list links $links]
    close $output

    puts [format "flat timing %s %s at %s ns: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $mode $corner $period \
        [dict get $figures setup_wns] [dict get $figures setup_tns] \
        [dict get $figures hold_wns] [dict get $figures hold_tns]]
    exit 0
}

# Summary of the twelve sessions
proc fail {message} {
    puts "error: $message"
    exit 1
}
if {![info exists ::env(CHECKS_DIR)] || $::env(CHECKS_DIR) eq ""} {
    fail "CHECKS_DIR is not set"
}
set checks_dir $::env(CHECKS_DIR)

# Pending misses: flat_CHECK_PERIOD and its narrower rows, each with its figure
source [file join [file dirname [info script]] pending.tcl]
set pending_file signoff/pending
if {[info exists ::env(FLAT_PENDING)] && $::env(FLAT_PENDING) ne ""} {
    set pending_file $::env(FLAT_PENDING)
}
if {![file readable $pending_file]} {
    fail "missing $pending_file"
}
if {[catch {pending_rows $pending_file} pending]} {
    fail $pending
}
set row_faults [pending_row_faults $pending {^flat_}]

set results {}
foreach mode $modes {
    foreach corner $corners {
        set file $checks_dir/flat/${mode}_${corner}.txt
        if {![file readable $file]} {
            fail "missing result $file: its session did not run"
        }
        set input [open $file]
        set content [read $input]
        close $input
        if {[catch {dict size $content}] || ![dict exists $content period] || ![dict exists $content notes]
            || ![dict exists $content figures] || ![dict exists $content links]} {
            fail "unparsed result $file"
        }
        if {![info exists period]} {
            set period [dict get $content period]
        } elseif {[dict get $content period] ne $period} {
            fail "$file is timed at [dict get $content period] ns, the other sessions at $period ns"
        }
        dict set results $mode $corner $content
    }
}

set report {}
lappend report "Flat setup and hold of dentil_cgra at $period ns, the six tiles by their own netlists and parasitics"
set first [dict get $results func slow]
foreach note [dict get $first notes] {
    if {![string match constraints:* $note]} {
        lappend report $note
    }
}
lappend report "Clocks propagated, derates and uncertainty as the mode's SDC sets them. Slack in ns."
lappend report "Corners slow and fast read sign-off's cell libraries, kit_slow and kit_fast the kit's own release."
lappend report "Port delays count from the mean clock arrival of all the block's registers, the tiles' included."
lappend report ""
lappend report [format "%-6s %-8s %9s %11s %8s %9s %11s %8s" mode corner "setup WNS" "setup TNS" failing \
    "hold WNS" "hold TNS" failing]
foreach mode $modes {
    foreach corner $corners {
        set figures [dict get $results $mode $corner figures]
        lappend report [format "%-6s %-8s %9.3f %11.3f %8d %9.3f %11.3f %8d" $mode $corner \
            [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_failing] \
            [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures hold_failing]]
    }
}
lappend report ""

# Worst link hold by pair, both directions together
proc slack_of {path} {
    if {$path eq "none"} {
        return none
    }
    format %.3f [lindex $path 0]
}
proc pair_worst {links pair side} {
    set worst none
    dict for {direction sides} [dict get $links $pair] {
        set path [dict get $sides $side]
        if {$path ne "none" && ($worst eq "none" || [lindex $path 0] < [lindex $worst 0])} {
            set worst $path
        }
    }
    return $worst
}
foreach {side title} {min "Worst hold on tile-to-tile links" max "Worst setup on tile-to-tile links"} {
    lappend report "$title (pairs of neighbours, hops across a feedthrough, the top to and from the tiles)"
    set heading [format "%-6s %-8s" mode corner]
    foreach pair [concat $pairs $hops] {
        append heading [format " %7s" $pair]
    }
    append heading [format " %9s %9s" top>tiles tiles>top]
    lappend report $heading
    foreach mode $modes {
        foreach corner $corners {
            set links [dict get $results $mode $corner links]
            set line [format "%-6s %-8s" $mode $corner]
            foreach pair [concat $pairs $hops] {
                append line [format " %7s" [slack_of [pair_worst $links $pair $side]]]
            }
            append line [format " %9s %9s" [slack_of [dict get $links top top>tiles $side]] \
                [slack_of [dict get $links top tiles>top $side]]]
            lappend report $line
        }
    }
    lappend report ""
}

lappend report "Worst path of each session"
foreach mode $modes {
    foreach corner $corners {
        set figures [dict get $results $mode $corner figures]
        foreach check {setup hold} {
            set path [dict get $figures ${check}_path]
            if {$path eq "none"} {
                fail "no timed $check path in $mode $corner"
            }
            lassign $path slack start end
            lappend report [format "  %-6s %-8s %-5s %8.3f  %s -> %s" $mode $corner $check $slack $start $end]
        }
    }
}
lappend report ""

lappend report "Worst link hold path by pair, over every mode and corner"
foreach pair [concat $pairs $hops] {
    set worst none
    foreach mode $modes {
        foreach corner $corners {
            set path [pair_worst [dict get $results $mode $corner links] $pair min]
            if {$path ne "none" && ($worst eq "none" || [lindex $path 0] < [lindex $worst 0])} {
                set worst [concat $path $mode $corner]
            }
        }
    }
    if {$worst eq "none"} {
        lappend report [format "  %-4s no timed path" $pair]
    } else {
        lassign $worst slack start end mode corner
        lappend report [format "  %-4s %8.3f  %s %s  %s -> %s" $pair $slack $mode $corner $start $end]
    }
}
lappend report ""

# Misses
# A miss is held to the most specific pending row of flat_CHECK_MODE_CORNER, flat_CHECK_MODE,
# flat_CHECK and flat_timing, each keyed by the period (flat_setup_6.06), and fails if it is worse
# than that row's figure.
set open_misses 0
set lines {}
foreach fault $row_faults {
    lappend lines "  $pending_file: $fault"
}
foreach mode $modes {
    foreach corner $corners {
        set figures [dict get $results $mode $corner figures]
        foreach check {setup hold} {
            set wns [dict get $figures ${check}_wns]
            if {$wns >= 0} continue
            set covered ""
            foreach row [list flat_${check}_${mode}_${corner} flat_${check}_${mode} flat_${check} flat_timing] {
                if {[dict exists $pending ${row}_$period]} {
                    set covered ${row}_$period
                    break
                }
            }
            set verdict [expr {$covered eq "" ? "unlisted" : [pending_verdict $pending $covered $wns]}]
            set line [format "  %-5s %-6s %-8s %9.3f" $check $mode $corner $wns]
            switch $verdict {
                listed {
                    lappend lines "$line  pending as $covered: [dict get $pending $covered]"
                }
                worse {
                    incr open_misses
                    lappend lines "$line  worse than the [pending_figure [dict get $pending $covered]] ns of $covered"
                }
                unlisted {
                    incr open_misses
                    lappend lines "$line  no row for $period ns in $pending_file"
                }
            }
        }
    }
}
if {[llength $lines]} {
    lappend report "Negative slack and pending rows"
    set report [concat $report $lines]
} else {
    lappend report "No negative slack in any mode or corner."
}
lappend report ""
lappend report "Worst paths of each session: $checks_dir/flat/MODE_CORNER_paths.txt"
set listed [expr {[llength $lines] - $open_misses - [llength $row_faults]}]
if {$open_misses || [llength $row_faults]} {
    lappend report [format "flat timing at %s ns: FAIL (%d misses not covered by %s, %d faulty rows, %d misses listed)" \
        $period $open_misses $pending_file [llength $row_faults] $listed]
} elseif {$listed} {
    lappend report "flat timing at $period ns: PASS with $listed misses listed in $pending_file"
} else {
    lappend report "flat timing at $period ns: PASS"
}

set output [open $checks_dir/flat_timing.txt w]
puts $output [join $report \n]
close $output
puts [join $report \n]
exit [expr {$open_misses || [llength $row_faults] ? 1 : 0}]
