# Wire parasitics and port budgets of each corner, as sign-off reads them

# Sign-off extracts with the kit's nominal rules and scales only the capacitance, by 1.12 for the
# slow corner (max RC) and 0.88 for the fast one (min RC). Resistance stays nominal everywhere.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Via resistance in ohms as the technology LEF states it
# Sign-off extracts with these. The platform's estimates set a tenth of them, and a saved database
# keeps whatever was set last, so both procs below set them again.
set via_resistance [apply {{path} {
    set found {}
    set layer ""
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line - name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
            dict set found $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line - name] && $name eq $layer} {
            set layer ""
        }
    }
    close $file
    if {![dict size $found]} {
        error "no via resistance found in $path"
    }
    return $found
}} $::env(TECH_LEF)]

# The corner of a scene: its name, or the name's last part (func_slow)
proc scene_corner {scene} {
    if {[dict exists $::corner_capacitance $scene]} {
        return $scene
    }
    if {[regexp {_([a-z]+)$} $scene - corner] && [dict exists $::corner_capacitance $corner]} {
        return $corner
    }
    return ""
}

# Estimated wires for each corner scene of the session
# The platform's layer values are taken as nominal and their capacitance is scaled for the scene's
# corner. A session with no scene named after a corner gets the values of the corner given.
proc corner_wire_rc {{corner slow}} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set commands [lsearch -all -inline -regexp [split [read $file] \n] {^\s*set_(layer|wire)_rc\s}]
    close $file

    set targets {}
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        if {[scene_corner $name] ne ""} {
            lappend targets [scene_corner $name] [list -corner $name]
        }
    }
    if {![llength $targets]} {
        set targets [list $corner {}]
    }

    foreach {name option} $targets {
        set scale [dict get $::corner_capacitance $name]
        foreach command $commands {
            if {[lsearch -exact $command -via] >= 0} continue
            set at [lsearch -exact $command -capacitance]
            if {$at >= 0} {
                lset command $at+1 [expr {[lindex $command $at+1] * $scale}]
            }
            {*}$command {*}$option
        }
        dict for {layer ohms} $::via_resistance {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] {*}$option
        }
    }
}

# Extracted wires, annotated for each corner scene of the session
# One nominal extraction is written as stem_typ.spef, and stem_slow.spef and stem_fast.spef are
# copies with their capacitance unit scaled, as sign-off writes its own. Each scene of a corner
# reads its file, and a session with no such scene reads the file of the corner given. Without a
# stem the files go to a scratch folder.
proc extract_corners {{stem ""} {corner slow}} {
    if {$stem eq ""} {
        set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
        file mkdir [file join $scratch parasitics-[pid]]
        set stem [file join $scratch parasitics-[pid] wires]
    }
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::via_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef ${stem}_typ.spef
    set file [open ${stem}_typ.spef]
    set nominal [read $file]
    close $file
    if {[string first "*C_UNIT 1 PF" $nominal] < 0} {
        error "${stem}_typ.spef has no capacitance unit of 1 PF to scale"
    }

    dict for {name scale} $::corner_capacitance {
        if {$name ne "typ"} {
            set file [open ${stem}_$name.spef w]
            puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
            close $file
        }
    }
    set annotated 0
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        if {[scene_corner $name] ne ""} {
            read_spef -corner $name ${stem}_[scene_corner $name].spef
            incr annotated
        }
    }
    if {!$annotated} {
        read_spef ${stem}_$corner.spef
    }
}

# Port budgets at sign-off's reference arrival
# Sign-off times each corner in a session of its own, picks the register nearest the mean clock
# arrival there, and counts a port delay from that register's late arrival on late paths and from
# its early arrival on early ones. Our timer counts a -reference_pin delay from the early arrival
# with the reconvergence credit on late paths, which read the tile's output budgets 0.1 ns tighter
# at the slow corner (1.386 against 1.485 ns). So each scene gets a mode of its own, and its port
# delays are set against the clock's edge with sign-off's arrival added.

# One mode for each scene, named after it: a list of scene, SDC file and libraries
proc define_scene_modes {scenes} {
    set ::scene_sdc {}
    foreach {scene sdc views} $scenes {
        read_sdc -mode $scene $sdc
        define_scene $scene -mode $scene -liberty $views
        dict set ::scene_sdc $scene $sdc
    }
}

# Clock arrival of a register pin at a scene, early and late, from the clock's edge
proc register_arrival {pin clock scene edge} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set mark [expr {$edge eq "rise" ? "^) r" : "v) r ---:--- f"}]
    set head "([get_name $clock] $mark "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    list [expr {$early - $edge_time}] [expr {$late - $edge_time}]
}

# Sign-off's reference register for a clock at one scene: its pin, late and early arrival
# The mean counts every edge-triggered register but clock gates and macros, and the reference is
# the rising-edge register nearest it, the first by name among equals.
proc reference_arrival {clock scene} {
    set clock [lindex [get_clocks $clock] 0]
    set times {}
    set rising {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} continue
            set gate 0
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                if {[get_property $out is_clock]} { set gate 1 }
            }
            if {$gate} continue
            set arrival [register_arrival $pin $clock $scene $edge]
            if {![llength $arrival]} continue
            set middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
            lappend times $middle
            if {$edge eq "rise"} { lappend rising [list [get_full_name $pin] $middle $arrival] }
        }
    }
    if {![llength $rising]} {
        error "no rising-edge register of [get_name $clock] has an arrival at $scene"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ranked [lmap entry [lsort -index 0 $rising] { list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry }]
    lassign [lindex [lsort -real -index 0 $ranked] 0] - name - arrival
    list $name [lindex $arrival 1] [lindex $arrival 0]
}

# A port delay with a reference pin, set against the clock's edge with the arrival of its side added
proc ::port_delay {command real arrivals args} {
    set reference [lsearch -exact $args -reference_pin]
    if {$reference < 0} {
        return [$real {*}$args]
    }
    set args [lreplace $args $reference $reference+1]
    set options {}
    set values {}
    set sides {}
    set clock ""
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        if {$word in {-max -min}} {
            lappend sides [string range $word 1 end]
        } elseif {$word eq "-clock"} {
            set clock [get_name [get_clocks [lindex $args [incr at]]]]
            lappend options -clock $clock
        } elseif {$word eq "-clock_fall"} {
            error "$command -clock_fall with a reference pin is not timed as sign-off times it"
        } elseif {[string match -* $word] && ![string is double $word]} {
            lappend options $word
        } else {
            lappend values $word
        }
    }
    if {![dict exists $arrivals $clock]} {
        error "$command: no reference arrival for clock '$clock'"
    }
    lassign $values delay ports
    lassign [dict get $arrivals $clock] - late early
    foreach side [expr {[llength $sides] ? $sides : {max min}}] {
        set arrival [expr {$side eq "max" ? $late : $early}]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        $real {*}$options -$side $value $ports
    }
}

# Every scene's constraints read again, with its port budgets at sign-off's reference arrival
proc read_port_budgets {} {
    set ::clock_tree_built 1
    dict for {scene sdc} $::scene_sdc {
        set_mode $scene
        set_propagated_clock [all_clocks]
        set arrivals {}
        foreach clock [all_clocks] {
            if {[$clock is_virtual]} continue
            dict set arrivals [get_name $clock] [reference_arrival $clock $scene]
        }
        foreach command {set_input_delay set_output_delay} {
            rename ::$command ::real_$command
            interp alias {} ::$command {} ::port_delay $command ::real_$command $arrivals
        }
        set failed [catch { read_sdc -mode $scene $sdc } message options]
        foreach command {set_input_delay set_output_delay} {
            interp alias {} ::$command {}
            rename ::real_$command ::$command
        }
        if {$failed} {
            return -options $options $message
        }
        set_mode $scene
        set_propagated_clock [all_clocks]
        dict for {clock reference} $arrivals {
            lassign $reference pin late early
            puts [format "port budgets of %s at %s: %s, late %.3f ns, early %.3f ns" $clock $scene $pin $late $early]
        }
    }
}
