# Checks of the routed top: constraints, macros, supplies, wires, rules and slack

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source scripts/layout_checks.tcl
read_db $::env(RESULTS)/10_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_corner_scenes
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/10_final_slow.spef

check_constraints
check_instances
check_supplies
check_wires
check_rules $::env(REPORTS)/11_check_drc.rpt
check_slack top signoff/pending {slow fast}
layout_verdict top $::env(REPORTS)/11_check.txt
