# Checks of the routed tile: constraints, instances, supplies, wires, rules and slack

source flow/tile/common.tcl
source scripts/layout_checks.tcl
read_liberty $::env(LIB_FAST)
open_stage 11_1_eco
define_scene slow -liberty $::env(LIB_SLOW)
define_scene fast -liberty $::env(LIB_FAST)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
extract_for_timer $::env(PLATFORM_DIR)/rcx_patterns.rules

check_constraints
check_instances
check_supplies
check_wires
check_rules $tile_dir/reports/12_check_drc.rpt
check_slack tile signoff/pending {slow fast}
layout_verdict tile $tile_dir/reports/12_check.txt
