# Repair and detailed placement, with ideal clocks

source flow/tile/common.tcl
open_stage 7_spines
estimate_parasitics -placement

# Scan port buffers
# The stitching put a buffer at each scan port. Setup repair took one out in a 190-row tile and
# left scan_in[2] on a flop's scan input, so they are kept as they are.
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_*}]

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
