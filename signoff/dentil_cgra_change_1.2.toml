# Top at outline 1.2, release 1.4: the FAULT_HISTORY ECO on the routed top of release 1.3
# (runs/functional_eco.rst). equiv compares the layout with rtl/'s synthesis, rtl with rtl/.
[files]
synth = "$levels/top/change/synth/dentil_cgra.v"
def = "$levels/top/12_final.def"
gds = "$levels/top/12_final.gds"

# The start is release 1.3's routed top as main rebuilds it. The keep list was set before the first
# layout run of the ECO.
[frozen]
start = "$levels/top/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core_regs.fault_history*", "eco_clkbuf_leaf_*"]
reason = "the 24 FAULT_HISTORY flops are new sinks of the clock tree, clocked through 3 new leaf buffers on the tree's last level (eco_clkbuf_leaf_*); the ECO removes no cell but the fill cells in the new cells' way"

# Goals from the gate-level patch's list (build/top/change/patch_summary.txt), set before the layout
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The layout must hold every cell and touch every net that the list names: 157 cells of the patch
# and 3 clock leaf buffers, 246 nets whose pins change. Repair of the new nets and the router's
# moves add to both; runs/functional_eco.rst gives the measured counts and each difference's cause.
[[goal]]
figure = "cells_added"
min = 160

[[goal]]
figure = "nets_rerouted"
min = 246
