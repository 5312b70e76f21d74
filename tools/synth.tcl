# Synthesis of one level of the array. The make files pass the design through the environment:
#   SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT (folder), optional SYNTH_PARAMETERS (name=value ..),
#   SYNTH_BLACKBOXES, SYNTH_LIBS and SYNTH_LEFS (macro views), SYNTH_RESETS, SYNTH_KEEP, SYNTH_THREADS.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT build/$top/synth]
file mkdir $out

# Libraries
read_liberty [setting LIB_SLOW]
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
read_lef -tech [setting TECH_LEF]
read_lef [setting CELL_LEF]
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_thread_count [setting SYNTH_THREADS 6]

# Registers stay under their RTL names, so that the slice placement and the
# equivalence check find each one, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [setting SYNTH_RESETS rst_n]

# Sources
set options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS] { lappend options -parameter $parameter }
foreach module [setting SYNTH_BLACKBOXES] { lappend options -blackbox $module }
read_rtl {*}$options {*}[setting SYNTH_FILES]

# Constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Clock gates are instantiated by the RTL and must survive as cells.
set gates [get_cells -quiet [setting SYNTH_KEEP {*u_clock_gate.u_cell}]]
if {[llength $gates] == 0} { error "no clock gate matches [setting SYNTH_KEEP {*u_clock_gate.u_cell}]" }
set_dont_touch $gates

# High effort for speed, since the 165 MHz grade's stages leave no slack for the balanced build
synthesize -effort high -goal speed -stages $out/stages
report_results
report_checks -path_count 5
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

# Cell counts, buffers and ties apart
write_cell_counts -netlist $out/$top.v -top $top $out/cells.txt
set counts [open $out/cells.txt]
set total 0
set area 0.0
set buffers 0
set ties 0
set registers 0
while {[gets $counts line] >= 0} {
    if {[scan $line " %d %f %s" number cell_area cell] != 3 || ![string match sg13g2_* $cell]} continue
    incr total $number
    set area [expr {$area + $cell_area}]
    if {[regexp {^sg13g2_(buf|dlygate)} $cell]} { incr buffers $number }
    if {[regexp {^sg13g2_tie} $cell]} { incr ties $number }
    if {[regexp {^sg13g2_s?df} $cell]} { incr registers $number }
}
close $counts
set summary [open $out/summary.txt w]
puts $summary [format "%-28s %10s" top $top]
puts $summary [format "%-28s %10d" "cells" $total]
puts $summary [format "%-28s %10d" "buffers and delay cells" $buffers]
puts $summary [format "%-28s %10d" "tie cells" $ties]
puts $summary [format "%-28s %10d" "cells without buffers, ties" [expr {$total - $buffers - $ties}]]
puts $summary [format "%-28s %10d" "flip-flops" $registers]
puts $summary [format "%-28s %10.1f" "cell area (um2)" $area]
close $summary
