# Timing of a saved stage at one corner (slow unless TILE_CORNER says), with ideal clocks

source flow/tile/common.tcl
set stage [expr {[info exists ::env(TILE_STAGE)] ? $::env(TILE_STAGE) : "8_placed"}]
open_stage $stage
estimate_parasitics -placement

set report $tile_dir/reports/${stage}_${tile_corner}_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "Worst setup slack [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
