# Both levels as one design, for one corner and one mode a session

set flat_top dentil_cgra
set flat_tile dentil_tile
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5}
set flat_notes {}

proc fail {message} {
    puts "error: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set file [setting $name]
    if {![file readable $file]} {
        fail "missing input $file ($name)"
    }
    return $file
}

# The tile that holds a pin or instance, or top
proc part_of {name} {
    foreach tile $::tiles {
        if {[string match $tile/* $name]} {
            return $tile
        }
    }
    return top
}

# Runs a command and fails on any warning or error it prints. Warnings about nets without
# parasitics are let through here, because the annotation check below judges every such net.
proc without_warnings {what command} {
    utl::redirectStringBegin
    set status [catch {uplevel #0 $command} result]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$status} {
        fail "$what: $result"
    }
    set faults 0
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line] && ![regexp {nets have no parasitics} $line]} {
            incr faults
        }
    }
    if {$faults} {
        fail "$what printed $faults warnings or errors"
    }
}

set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
set checks_dir [setting CHECKS_DIR]
file mkdir $checks_dir

# Views of the corner
switch -- $corner {
    slow { set sram_corner slow_1p08V_125C }
    fast { set sram_corner fast_1p32V_m55C }
    default { fail "CHECK_CORNER must be slow or fast, not $corner" }
}
read_liberty [input_file LIB_[string toupper $corner]]
set sram_dir [setting SRAM_DIR]
foreach sram [list [setting SRAM_2P] [setting SRAM_1P]] {
    set view $sram_dir/lib/${sram}_${sram_corner}.lib
    if {![file readable $view]} {
        fail "missing input $view"
    }
    read_liberty $view
}

# Netlists
# The tile's Liberty view is never read, so each tile instance links to the tile netlist.
set tile_netlist [input_file CHECK_TILE_NETLIST]
set top_netlist [input_file CHECK_TOP_NETLIST]
read_verilog $tile_netlist
read_verilog $top_netlist
link_design $flat_top
foreach tile $tiles {
    set instance [get_cells -quiet $tile]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne $flat_tile
        || ![get_property $instance is_hierarchical]} {
        fail "$tile is not a linked $flat_tile"
    }
}
lappend flat_notes "netlists: $top_netlist, $tile_netlist"
foreach netlist [list $top_netlist $tile_netlist] {
    set record [file rootname $netlist].source
    if {[file readable $record]} {
        set input [open $record]
        lappend flat_notes "[file tail $netlist] from [string trim [read $input]]"
        close $input
    }
}

# Parasitics
# An extracted SPEF of the corner is used where one is given. Otherwise the placement estimate
# written beside the netlist stands in, and the reports say so.
proc level_parasitics {level extracted estimated} {
    if {[info exists ::env($extracted)] && $::env($extracted) ne ""} {
        return [list [input_file $extracted] extracted]
    }
    set spef [input_file $estimated]
    puts "note: estimated parasitics for $level ($spef), placement estimate, no extraction"
    return [list $spef estimated]
}
lassign [level_parasitics $flat_tile CHECK_TILE_SPEF CHECK_TILE_ESTIMATE] tile_spef tile_origin
lassign [level_parasitics $flat_top CHECK_TOP_SPEF CHECK_TOP_ESTIMATE] top_spef top_origin
foreach tile $tiles {
    without_warnings "parasitics of $tile" [list read_spef -path $tile $tile_spef]
}
without_warnings "parasitics of $flat_top" [list read_spef $top_spef]
lappend flat_notes "parasitics: $flat_tile $tile_origin ($tile_spef), $flat_top $top_origin ($top_spef)"
if {$tile_origin eq "estimated" || $top_origin eq "estimated"} {
    lappend flat_notes "note: estimated parasitics"
}

# Constraints of the mode
# Port delays follow the mean clock arrival of the registers, as after the tree.
set ::clock_tree_built 1
set constraints constraints/${flat_top}_${mode}.sdc
if {![file readable $constraints]} {
    fail "missing constraints $constraints for mode $mode"
}
without_warnings "constraints of $mode" [list read_sdc $constraints]
set_propagated_clock [all_clocks]
lappend flat_notes "constraints: $constraints, propagated clocks, corner $corner"

# The SDC sets loads on the outputs, which the timer takes only once their nets are read again.
without_warnings "parasitics of $flat_top" [list read_spef $top_spef]

# Annotation
# Every driver must have parasitics, except the tie cells with their buffers and pins that drive
# nothing. A name that can't be found again counts as a fault.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set section ""
set counts {}
set names {bare {} partial {}}
foreach line [split [string trim $annotation] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section bare
        dict set counts bare $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set counts partial $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend names $section $name
    } else {
        fail "unparsed line of the annotation report: $line"
    }
}
foreach section {bare partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $names $section]]} {
        fail "unparsed annotation report, the count of $section drivers does not match its list"
    }
}
set partial [dict get $names partial]
if {[llength $partial]} {
    fail "[llength $partial] drivers have parasitics only in part, first [lrange $partial 0 9]"
}
set bare [dict get $names bare]
set constant 0
set unloaded 0
set missing {}
foreach name $bare {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            fail "unparsed driver name in the annotation report: $name"
        }
        set pin [sta::get_port_pin $port]
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
    } elseif {[llength [get_fanout -from $pin -pin_levels 1]] <= 1} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] switching nets have no parasitics, first [lrange $missing 0 9]"
}
lappend flat_notes "nets without parasitics: $constant constant, $unloaded driving nothing"
