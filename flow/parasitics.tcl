# Wire parasitics of each corner, as sign-off reads them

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
