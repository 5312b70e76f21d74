# A hand-off netlist read back in the timer with its parasitics and one mode's constraints

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set grade $::env(HANDOFF_GRADE)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_FOLDER)
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Views of the corner; the tiles enter the top by their hand-off timing views
read_liberty $::env(LIB_[string toupper $corner])
if {$level eq "dentil_cgra"} {
    foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
        read_liberty $::env(SRAM_DIR)/lib/${sram}_$sram_corner.lib
    }
    read_liberty $::env(HANDOFF_TILE_FOLDER)/dentil_tile_$corner.lib
}
read_verilog $folder/$level.v
link_design $level

read_spef $folder/${level}_$corner.spef
read_sdc $folder/${level}_${grade}_${mode}_$corner.sdc

# Every driver with a load has its extracted wire
set unannotated 0
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text "\n"] {
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        puts "unannotated: $name"
        incr unannotated
    }
}

# Constraints complete: the timer's own setup check prints nothing when they are
with_output_to_variable setup { check_setup -verbose }
if {[string trim $setup] ne ""} {
    puts $setup
}

set registers [llength [all_registers]]
set slacks [dict create setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "%s %s %s %s: %d instances, %d registers, setup %.3f ns, hold %.3f ns, %d unannotated drivers with loads" \
    $level $grade $mode $corner [llength [get_cells -hierarchical *]] $registers \
    [dict get $slacks setup] [dict get $slacks hold] $unannotated]
if {$unannotated > 0 || [string trim $setup] ne "" || $registers == 0} {
    puts "FAIL $level $grade $mode $corner"
    exit 1
}

# Negative slack fails unless the pending list holds its row for the grade's period, and is no
# worse than the row's figure (handoff_setup_top_6.06)
source [file join [file dirname [info script]] pending.tcl]
set rows [pending_rows signoff/pending]
set period [pending_period $::env(HANDOFF_PERIOD)]
set short [dict get {dentil_tile tile dentil_cgra top} $level]
set missed 0
foreach fault [pending_row_faults $rows {^handoff_}] {
    puts "signoff/pending: $fault"
    incr missed
}
foreach check {setup hold} {
    set slack [dict get $slacks $check]
    if {$slack >= 0} continue
    set row handoff_${check}_${short}_$period
    set where [format "%s %s %s %s at %s ns: %s slack %.3f ns" $level $grade $mode $corner $period $check $slack]
    switch [pending_verdict $rows $row $slack] {
        listed {
            puts "pending: $where is listed as $row"
        }
        worse {
            puts "$where, worse than the [pending_figure [dict get $rows $row]] ns of $row"
            incr missed
        }
        unlisted {
            puts "$where, and signoff/pending has no row $row"
            incr missed
        }
    }
}
if {$missed} {
    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3
    puts "FAIL $level $grade $mode $corner"
    exit 1
}
