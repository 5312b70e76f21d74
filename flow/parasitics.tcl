# Wire parasitics at the sign-off corners

# Capacitance of the slow (max RC) and fast (min RC) corners against the nominal rules
set ::corner_capacitance {slow 1.12 fast 0.88}

proc scene_corner {scene} {
    if {![regexp {(slow|fast)$} $scene corner]} {
        error "scene $scene names no corner"
    }
    return $corner
}

# Estimated wires of every scene
proc corner_wire_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Routed wires of every scene, extracted once and scaled to the scene's corner
proc extract_corners {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set folder [file join $scratch parasitics-[pid]]
    file mkdir $folder
    write_spef $folder/nominal.spef
    set file [open $folder/nominal.spef]
    set text [read $file]
    close $file
    foreach {corner scale} $::corner_capacitance {
        set file [open $folder/$corner.spef w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
    }
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        read_spef -corner $name $folder/[scene_corner $name].spef
    }
    file delete -force $folder
}
