# Global placement of the logic around the slice registers

source flow/tile/common.tcl
open_stage 5_slices

# A buffer at every port, so the feedthrough is driven across the tile
buffer_ports

# Timing weights the nets, but the netlist stays as it is: the control spines are built on the
# unbuffered nets next, and the repair that follows them buffers the rest.
global_placement -timing_driven -routability_driven -density 0.68 -keep_resize_below_overflow 0

source flow/tile/stitch.tcl

save_stage 6_global
