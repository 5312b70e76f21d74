# Buffers, depth, insertion delay and transition of the scan_en and test_mode trees

# Loads below a net, through buffers, as pairs of pin and depth; antenna diodes are left out
proc tree_loads {net depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_antennanp"} continue
        if {[string match sg13g2_buf_* $master]} {
            dict incr ::tree_cells $master
            dict lappend ::tree_stages $depth "[$inst getName]/A"
            set loads [concat $loads [tree_loads [[$inst findITerm X] getNet] [expr {$depth + 1}]]]
        } else {
            lappend loads [list $iterm $depth]
        }
    }
    return $loads
}

proc range_text {values} {
    set sorted [lsort -real $values]
    format "%5.3f  %5.3f %6.3f" [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Each signal is timed from its pin at the clock's edge with no input delay. Both are held by
# case analysis in every mode, which is lifted here, so this report comes after all others.
proc report_test_signals {file} {
    set report [open $file w]
    foreach signal {scan_en test_mode} {
        set port [get_ports $signal]
        unset_case_analysis $port
        set_input_delay 0 -clock clk $port

        set ::tree_cells {}
        set ::tree_stages {}
        set loads [tree_loads [[[ord::get_db_block] findBTerm $signal] getNet] 0]
        set depths [lsort -integer -unique [lmap load $loads { lindex $load 1 }]]
        set depth [expr {[llength $depths] == 1 ? $depths : "[lindex $depths 0] to [lindex $depths end]"}]
        set groups {}
        foreach load $loads {
            set iterm [lindex $load 0]
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                set group "tile pins"
            } elseif {$pin eq "SCE"} {
                set group "scan flops"
            } else {
                set group "other cells"
            }
            set name "[$inst getName]/$pin"
            foreach corner {slow fast} {
                with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $name] }
                if {![regexp {r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
                    error "no arrival of $signal at $name in $corner"
                }
                dict lappend groups $group $corner [expr {max($rise, $fall)}]
                dict lappend groups all $corner [expr {max($rise, $fall)}]
            }
            set slew [get_property [get_pins $name] slew_max]
            dict lappend groups $group slew $slew
            dict lappend groups all slew $slew
        }

        set buffers 0
        set cells {}
        dict for {master count} $::tree_cells {
            incr buffers $count
            lappend cells "$count $master"
        }
        puts $report "$signal: [llength $loads] loads, $buffers buffers ([join $cells {, }]), depth $depth"
        puts $report [format "%-12s %6s  %-20s  %-20s  %-20s" "" "" "insertion, slow" "insertion, fast" \
            "transition, worst"]
        puts $report [format "%-12s %6s  %-20s  %-20s  %-20s" group loads "least worst spread" \
            "least worst spread" "least worst spread"]
        foreach group [concat [lsort [lsearch -all -inline -not -exact [dict keys $groups] all]] all] {
            set values [dict get $groups $group]
            set slow {}
            set fast {}
            set slews {}
            foreach {kind value} $values {
                lappend [dict get {slow slow fast fast slew slews} $kind] $value
            }
            puts $report [format "%-12s %6d  %-20s  %-20s  %-20s" $group [llength $slow] [range_text $slow] \
                [range_text $fast] [range_text $slews]]
        }

        # Arrival at the buffers of each level, at the slow corner, shows where the spread builds up
        puts $report [format "%-12s %6s  %-20s" "" "" "arrival at inputs"]
        puts $report [format "%-12s %6s  %-20s" "level" buffers "least worst spread"]
        dict for {depth pins} $::tree_stages {
            set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max }]
            puts $report [format "%-12s %6d  %-20s" $depth [llength $pins] [range_text $arrivals]]
        }
        puts $report ""
    }
    close $report
}
