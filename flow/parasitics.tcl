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

# Estimated wires for each corner scene of the session
# The platform's layer values are taken as nominal and their capacitance is scaled for the scene's
# corner. A session with no scene named after a corner gets the values of the corner given.
proc corner_wire_rc {{corner slow}} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set commands [lsearch -all -inline -regexp [split [read $file] \n] {^\s*set_(layer|wire)_rc\s}]
    close $file

    set scenes [lmap scene [get_scenes *] { get_name $scene }]
    set corners [lmap scene $scenes { if {![dict exists $::corner_capacitance $scene]} continue; set scene }]
    if {![llength $corners]} {
        set targets [list $corner {}]
    } else {
        set targets [concat {*}[lmap scene $corners { list $scene [list -corner $scene] }]]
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
# copies with their capacitance unit scaled, as sign-off writes its own. Each scene named after a
# corner reads its file, and a session with no such scene reads the file of the corner given.
proc extract_corners {stem {corner slow}} {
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

    set scenes [lmap scene [get_scenes *] { get_name $scene }]
    set corners [lmap scene $scenes { if {![dict exists $::corner_capacitance $scene]} continue; set scene }]
    dict for {name scale} $::corner_capacitance {
        if {$name ne "typ"} {
            set file [open ${stem}_$name.spef w]
            puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
            close $file
        }
        if {$name in $corners} {
            read_spef -corner $name ${stem}_$name.spef
        } elseif {![llength $corners] && $name eq $corner} {
            read_spef ${stem}_$name.spef
        }
    }
}
