# Repair and detailed placement, with ideal clocks

source flow/tile/common.tcl
open_stage 7_spines
estimate_parasitics -placement

# Slew, load and fanout limits on every net but the spines and trees
repair_design
detailed_placement

# Setup repair before the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# Supplies of the repair buffers
global_connect

save_stage 8_placed
