# Final views of the routed top: DEF, netlist, parasitics at both corners, timing

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(RESULTS)/$::env(FINAL_SOURCE).odb
define_corner_scenes

# Layout views
# Written ahead of extraction, which drops the router's patches from the database.
write_db $::env(RESULTS)/$::env(FINAL_STAGE).odb
write_def $::env(RESULTS)/$::env(FINAL_STAGE).def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(RESULTS)/$::env(FINAL_STAGE).v

# Parasitics of each corner, then the port budgets from the extracted tree
extract_corners $::env(RESULTS)/$::env(FINAL_STAGE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_clock_figures $::env(REPORTS)/$::env(FINAL_STAGE)_clock.txt
report_stage $::env(FINAL_STAGE)

# Test signal trees, last because the report lifts their case analysis
source [file dirname [info script]]/test_report.tcl
report_test_signals $::env(REPORTS)/$::env(FINAL_STAGE)_test_signals.txt
