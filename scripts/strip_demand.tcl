# Horizontal routing demand of the south strip at global route, by layer and by net group
#
# Reads a globally routed top (STRIP_DB) and counts, at vertical cuts across the strip, the nets
# whose route guides cross each cut on each horizontal layer, grouped by the logic that drives
# them. Repeaters are traced back to the driver they repeat, so a repaired net counts in its
# driver's group. Writes the table of cuts and the longest nets of each group to STRIP_REPORT.

source $::env(PNR_HOOKS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    read_lef $::env(SRAM_DIR)/lef/$sram.lef
}
read_lef $::env(TILE_LEF)
read_db $::env(STRIP_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { ord::dbu_to_microns $value }

# Strip bounds
set core [$block getCoreArea]
set tile_bottom 1e9
set tile_left 1e9
set tile_right -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dentil_tile"} continue
    set box [$inst getBBox]
    set tile_bottom [expr {min($tile_bottom, [um [$box yMin]])}]
    set tile_left [expr {min($tile_left, [um [$box xMin]])}]
    set tile_right [expr {max($tile_right, [um [$box xMax]])}]
}
set strip_bottom [um [$core yMin]]
puts [format "strip: y %.2f to %.2f um, tile row x %.2f to %.2f um" $strip_bottom $tile_bottom $tile_left $tile_right]

# Net groups
# The first pattern that matches the driver's name (or the port's) names the group.
set groups {
    {clock             {clknet* clk pclk *clock_gate*}}
    {scan_test         {scan_* test_mode* *scan_en* *test_mode*}}
    {config_ram_read   {u_config_ram_*read_data*}}
    {config_ram_write  {u_config_ram_* u_config_loader.ram_* u_core_regs.config_write*}}
    {config_broadcast  {u_config_loader.config_data* u_config_loader.config_valid*}}
    {config_loader     {u_config_loader*}}
    {bist              {u_bist_sequencer* *bist_* *signature*}}
    {strip_stage       {g_strip*}}
    {array_control     {u_array_control* *stall* *ctx_sel* *column_active*}}
    {stream_out        {u_stream_out* g_row*u_collector* m_axis_* u_out_buffer_*}}
    {stream_in         {u_stream_in* g_row*u_feeder* s_axis_* u_in_buffer_*}}
    {apb_core_regs     {u_apb_regs* u_core_regs* apb_*}}
    {remap_fault_map   {u_remap_table*}}
    {reset             {*rst* *reset*}}
    {tile_output       {u_tile_*}}
}
proc group_of {name} {
    foreach entry $::groups {
        lassign $entry group patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return other
}

# Driver of a net, traced back through buffers, inverters and delay cells
proc is_repeater {master} {
    regexp {^sg13g2_(buf|inv|dlygate|dlyb|antennanp)} $master
}
proc origin_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![is_repeater $master]} {
            if {$master eq "dentil_tile"} {
                return "[$inst getName]/[[$driver getMTerm] getName]"
            }
            return [$inst getName]
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq ""} { return [$inst getName] }
        set net $next
    }
    return [$net getName]
}

# First register or macro pin that a net reaches, traced forward through repeaters
proc sink_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_repeater $master]} {
                if {$next eq ""} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set next [$out getNet] }
                    }
                }
                continue
            }
            if {[string match *_DFF* [$inst getName]] || [[$inst getMaster] isBlock]} {
                return [$inst getName]
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# Cuts every 50 um along the tile row
set cuts {}
for {set x [expr {ceil($tile_left / 50.0) * 50.0}]} {$x < $tile_right} {set x [expr {$x + 50.0}]} {
    lappend cuts $x
}
set layers {Metal1 Metal3 Metal5}

# Demand by cut, layer and group
set demand [dict create]
set span [dict create]
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    incr guided
    set group ""
    set crossed [dict create]
    set x_min 1e9
    set x_max -1e9
    foreach guide $guides {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} continue
        set box [$guide getBox]
        set y0 [um [$box yMin]]
        set y1 [um [$box yMax]]
        if {$y0 >= $tile_bottom || $y1 <= $strip_bottom} continue
        set x0 [um [$box xMin]]
        set x1 [um [$box xMax]]
        if {$x1 - $x0 < [expr {$y1 - $y0}]} continue
        set x_min [expr {min($x_min, $x0)}]
        set x_max [expr {max($x_max, $x1)}]
        foreach cut $cuts {
            if {$x0 < $cut && $x1 > $cut} { dict set crossed [list $cut $layer] 1 }
        }
    }
    if {[dict size $crossed] == 0} continue
    set origin [origin_of $net]
    set group [group_of $origin]
    if {$group eq "other"} {
        set sink [sink_of $net]
        if {$sink ne ""} {
            set group [group_of $sink]
            set origin "$origin, into $sink"
        }
    }
    foreach key [dict keys $crossed] {
        dict incr demand [concat $key $group]
    }
    dict lappend span $group [list [expr {$x_max - $x_min}] [$net getName] $origin]
}
if {$guided == 0} {
    error "no route guides in $::env(STRIP_DB): run this on a globally routed database"
}

# Supply: tracks of each horizontal layer inside the strip
set report [open $::env(STRIP_REPORT) w]
puts $report [format "strip y %.2f to %.2f um (%.2f um), tile row x %.2f to %.2f um" \
    $strip_bottom $tile_bottom [expr {$tile_bottom - $strip_bottom}] $tile_left $tile_right]
foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set pitch [um [$tech_layer getPitchY]]
    if {$pitch == 0} { set pitch [um [$tech_layer getPitch]] }
    puts $report [format "%s: %d tracks across the strip at %.2f um" $layer \
        [expr {int(($tile_bottom - $strip_bottom) / $pitch)}] $pitch]
}

set group_names [concat [lmap entry $groups {lindex $entry 0}] other]
puts $report ""
puts $report "nets crossing each cut, by layer (M1 M3 M5) and in total by group"
puts -nonewline $report [format "%-8s %5s %5s %5s %5s" cut M1 M3 M5 all]
foreach group $group_names { puts -nonewline $report [format " %8s" [string range $group 0 7]] }
puts $report ""
set totals [dict create]
foreach cut $cuts {
    set by_layer {}
    set all 0
    foreach layer $layers {
        set count 0
        foreach group $group_names {
            if {[dict exists $demand [list $cut $layer $group]]} {
                incr count [dict get $demand [list $cut $layer $group]]
            }
        }
        lappend by_layer $count
        incr all $count
    }
    puts -nonewline $report [format "%-8.0f %5d %5d %5d %5d" $cut {*}$by_layer $all]
    foreach group $group_names {
        set count 0
        foreach layer $layers {
            if {[dict exists $demand [list $cut $layer $group]]} {
                incr count [dict get $demand [list $cut $layer $group]]
            }
        }
        dict incr totals $group $count
        puts -nonewline $report [format " %8d" $count]
    }
    puts $report ""
}

# Long nets of each group
puts $report ""
puts $report "nets of each group by horizontal extent in the strip (count over 1,000 um, longest five)"
foreach group $group_names {
    if {![dict exists $span $group]} continue
    set nets [lsort -real -decreasing -index 0 [dict get $span $group]]
    set long [llength [lsearch -all -inline -regexp [lmap n $nets {expr {[lindex $n 0] > 1000 ? 1 : 0}}] 1]]
    puts $report [format "%-16s %5d nets, %4d over 1,000 um, crossings summed over cuts %d" \
        $group [llength $nets] $long [dict get $totals $group]]
    foreach entry [lrange $nets 0 4] {
        lassign $entry length name origin
        puts $report [format "    %7.1f um  %s  (from %s)" $length $name $origin]
    }
}
close $report
puts "wrote $::env(STRIP_REPORT)"
