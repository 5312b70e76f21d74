# Final views of the routed top: DEF, netlist, parasitics at both corners, timing

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(RESULTS)/9_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_corner_scenes
set_propagated_clock [all_clocks]

# Layout views
# Written ahead of extraction, which drops the router's patches from the database.
write_db $::env(RESULTS)/10_final.odb
write_def $::env(RESULTS)/10_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(RESULTS)/10_final.v

# Parasitics
# The platform's rules hold one process model, so both corners get the same extraction and
# differ by their libraries alone.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $::env(RESULTS)/10_final_$corner.spef
}
read_spef $::env(RESULTS)/10_final_slow.spef

report_clock_figures $::env(REPORTS)/10_final_clock.txt
report_stage 10_final

# Test signal trees, last because the report lifts their case analysis
source [file dirname [info script]]/test_report.tcl
report_test_signals $::env(REPORTS)/10_final_test_signals.txt
