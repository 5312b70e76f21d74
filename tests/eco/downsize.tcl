# Broken copy of a routed level for the ECO stage: cells on the worst setup paths taken down to
# their weakest size, hold buffers taken out of the closest hold paths and fanout buffers taken
# out, with the nets routed again so that the copy is a clean routed layout

set ::clock_tree_built 1
if {$::env(ECO_LEVEL) eq "top"} {
    source flow/top/views.tcl
    source flow/top/corners.tcl
    read_db $::env(ECO_SOURCE).odb
    read_sdc constraints/dentil_cgra_func.sdc
    define_corner_scenes
    set top_layer Metal5
} else {
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(LIB_FAST)
    read_db $::env(ECO_SOURCE).odb
    read_sdc constraints/dentil_tile_func.sdc
    define_scene slow -liberty $::env(LIB_SLOW)
    define_scene fast -liberty $::env(LIB_FAST)
    set top_layer Metal4
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 3

# Cells that repair may change: placed by the placer, and free to touch
proc changeable {cell} {
    set inst [sta::sta_to_db_inst $cell]
    expr {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch]}
}

# Logic cells of the twelve worst paths; clock, port and spine cells stay
set chosen {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $chosen $name] || [regexp {^(clk|input|output|spine)} $name] || ![changeable $inst]} continue
        if {[regexp {^(sg13g2_\w+?)_([2-9]|16)$} [get_property $inst ref_name] cell base]} {
            if {[llength [get_lib_cells -quiet */${base}_1]] == 0} continue
            dict set chosen $name [list $cell ${base}_1]
        }
        if {[dict size $chosen] >= 12} break
    }
    if {[dict size $chosen] >= 12} break
}

# Two strong fanout buffers as well
set strong 0
foreach inst [get_cells -quiet fanout*] {
    set cell [get_property $inst ref_name]
    if {$strong < 2 && $cell in {sg13g2_buf_8 sg13g2_buf_16} && ![dict exists $chosen [get_full_name $inst]] &&
        [changeable $inst]} {
        dict set chosen [get_full_name $inst] [list $cell sg13g2_buf_1]
        incr strong
    }
}

# Hold buffers on the six closest hold paths at the fast corner
set hold_buffers {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 \
                      -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[string match hold* $name] && $name ni $hold_buffers && [changeable [$pin instance]]} {
            lappend hold_buffers $name
            break
        }
    }
    if {[llength $hold_buffers] >= 6} break
}
# Two fanout buffers, so that their drivers break the fanout limit
set fanout_buffers {}
foreach inst [get_cells -quiet fanout*] {
    set name [get_full_name $inst]
    if {[llength $fanout_buffers] >= 2 || [dict exists $chosen $name] || ![changeable $inst]} continue
    set input [get_nets -of_objects [get_pins $name/A]]
    set output [get_nets -of_objects [get_pins $name/X]]
    set loads [expr {[llength [get_pins -quiet -of_objects $input -filter "direction == input"]] - 1 +
                     [llength [get_pins -quiet -of_objects $output -filter "direction == input"]]}]
    if {$loads > 8 && $loads <= 12} {
        lappend fanout_buffers $name
    }
}

set block [ord::get_db_block]
set merged {}
foreach name [concat $hold_buffers $fanout_buffers] {
    foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend merged [[$iterm getNet] getName]
        }
    }
}

set_routing_layers -signal Metal1-$top_layer -clock Metal1-$top_layer
global_route -start_incremental -allow_congestion
dict for {name cells} $chosen {
    puts "downsized $name [join $cells { to }]"
    replace_cell [get_cells $name] [lindex $cells 1]
}
# An empty list would strip every buffer, the clock tree too
set removed [concat $hold_buffers $fanout_buffers]
if {[llength $removed] > 0} {
    puts "removed [join $removed {, }]"
    remove_buffers {*}[get_cells $removed]
}
detailed_placement
foreach name $merged {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

dict for {name cells} $chosen {
    foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_BROKEN)_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
    -verbose 1

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(ECO_BROKEN).odb
write_def $::env(ECO_BROKEN).def
