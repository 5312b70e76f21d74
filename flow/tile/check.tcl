# Checks of the routed tile at one corner: constraints, instances, supplies, wires, rules and slack

# One corner a session, as sign-off times it, with the port budgets at sign-off's reference arrival
source flow/tile/common.tcl
source scripts/layout_checks.tcl
open_stage 11_1_eco
define_scene_modes [list $tile_corner $::env(TILE_SDC) $::env(LIB_[string toupper $tile_corner])]
extract_corners $tile_dir/reports/12_check
read_port_budgets

check_constraints
check_instances
check_supplies
check_wires
check_rules $tile_dir/reports/12_check_drc.rpt
check_slack tile signoff/pending [list $tile_corner]
report_tns -max -digits 3
report_tns -min -digits 3
layout_verdict tile $tile_dir/reports/12_check.txt
