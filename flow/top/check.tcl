# Checks of the routed top: constraints, macros, supplies, wires, rules and slack

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source scripts/layout_checks.tcl
read_db $::env(RESULTS)/$::env(CHECK_STAGE).odb
define_corner_scenes
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/$::env(CHECK_STAGE)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

check_constraints
check_instances
check_supplies
check_wires
check_rules $::env(REPORTS)/11_check_drc.rpt
check_slack top signoff/pending {slow fast}
report_tns -max -digits 3
report_tns -min -digits 3
layout_verdict top $::env(REPORTS)/11_check.txt
