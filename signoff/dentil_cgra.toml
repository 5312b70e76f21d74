# Block top: sign-off configuration that follows the implementation
include = "signoff/dentil_cgra.limits.toml"
design = "designs/dentil_cgra.json"

# The bench of six tiles takes minutes to build, so every tool gets four times its time-out
patience = 4

[files]
synth = "build/top/synth/dentil_cgra.v"
def = "build/top/10_final.def"
gds = "build/top/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dentil_cgra_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dentil_cgra_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dentil_cgra_shift.sdc"]

# Supply feed points: each TopMetal2 stripe at its two ends and its middle, as the integration
# notes ask of the chip. Fed along their whole length instead, the stripes' own drop would be left
# out of the figure.
[power]
# Each tile's power from the tile's own sign-off run (power_mw, runs/signoff.csv). Without it the
# top's power run gave the tile instances 0 W, and its IR check drew only the top's own cells.
macro_mw.dentil_tile = 24.74
sources.VDD = [["TopMetal2", 7.00, 41.28], ["TopMetal2", 3460.08, 41.28], ["TopMetal2", 6913.00, 41.28], ["TopMetal2", 7.00, 91.28], ["TopMetal2", 3460.08, 91.28], ["TopMetal2", 6913.00, 91.28], ["TopMetal2", 7.00, 141.28], ["TopMetal2", 3460.08, 141.28], ["TopMetal2", 6913.00, 141.28], ["TopMetal2", 7.00, 191.28], ["TopMetal2", 3460.08, 191.28], ["TopMetal2", 6913.00, 191.28], ["TopMetal2", 7.00, 241.28], ["TopMetal2", 3460.08, 241.28], ["TopMetal2", 6913.00, 241.28], ["TopMetal2", 7.00, 291.28], ["TopMetal2", 3460.08, 291.28], ["TopMetal2", 6913.00, 291.28], ["TopMetal2", 7.00, 341.28], ["TopMetal2", 3460.08, 341.28], ["TopMetal2", 6913.00, 341.28], ["TopMetal2", 7.00, 391.28], ["TopMetal2", 3460.08, 391.28], ["TopMetal2", 6913.00, 391.28], ["TopMetal2", 7.00, 441.28], ["TopMetal2", 3460.08, 441.28], ["TopMetal2", 6913.00, 441.28], ["TopMetal2", 7.00, 491.28], ["TopMetal2", 3460.08, 491.28], ["TopMetal2", 6913.00, 491.28], ["TopMetal2", 7.00, 541.28], ["TopMetal2", 3460.08, 541.28], ["TopMetal2", 6913.00, 541.28], ["TopMetal2", 7.00, 591.28], ["TopMetal2", 3460.08, 591.28], ["TopMetal2", 6913.00, 591.28], ["TopMetal2", 7.00, 641.28], ["TopMetal2", 3460.08, 641.28], ["TopMetal2", 6913.00, 641.28], ["TopMetal2", 7.00, 691.28], ["TopMetal2", 3460.08, 691.28], ["TopMetal2", 6913.00, 691.28], ["TopMetal2", 7.00, 741.28], ["TopMetal2", 3460.08, 741.28], ["TopMetal2", 6913.00, 741.28], ["TopMetal2", 7.00, 791.28], ["TopMetal2", 3460.08, 791.28], ["TopMetal2", 6913.00, 791.28]]
sources.VSS = [["TopMetal2", 7.00, 16.28], ["TopMetal2", 3460.08, 16.28], ["TopMetal2", 6913.00, 16.28], ["TopMetal2", 7.00, 66.28], ["TopMetal2", 3460.08, 66.28], ["TopMetal2", 6913.00, 66.28], ["TopMetal2", 7.00, 116.28], ["TopMetal2", 3460.08, 116.28], ["TopMetal2", 6913.00, 116.28], ["TopMetal2", 7.00, 166.28], ["TopMetal2", 3460.08, 166.28], ["TopMetal2", 6913.00, 166.28], ["TopMetal2", 7.00, 216.28], ["TopMetal2", 3460.08, 216.28], ["TopMetal2", 6913.00, 216.28], ["TopMetal2", 7.00, 266.28], ["TopMetal2", 3460.08, 266.28], ["TopMetal2", 6913.00, 266.28], ["TopMetal2", 7.00, 316.28], ["TopMetal2", 3460.08, 316.28], ["TopMetal2", 6913.00, 316.28], ["TopMetal2", 7.00, 366.28], ["TopMetal2", 3460.08, 366.28], ["TopMetal2", 6913.00, 366.28], ["TopMetal2", 7.00, 416.28], ["TopMetal2", 3460.08, 416.28], ["TopMetal2", 6913.00, 416.28], ["TopMetal2", 7.00, 466.28], ["TopMetal2", 3460.08, 466.28], ["TopMetal2", 6913.00, 466.28], ["TopMetal2", 7.00, 516.28], ["TopMetal2", 3460.08, 516.28], ["TopMetal2", 6913.00, 516.28], ["TopMetal2", 7.00, 566.28], ["TopMetal2", 3460.08, 566.28], ["TopMetal2", 6913.00, 566.28], ["TopMetal2", 7.00, 616.28], ["TopMetal2", 3460.08, 616.28], ["TopMetal2", 6913.00, 616.28], ["TopMetal2", 7.00, 666.28], ["TopMetal2", 3460.08, 666.28], ["TopMetal2", 6913.00, 666.28], ["TopMetal2", 7.00, 716.28], ["TopMetal2", 3460.08, 716.28], ["TopMetal2", 6913.00, 716.28], ["TopMetal2", 7.00, 766.28], ["TopMetal2", 3460.08, 766.28], ["TopMetal2", 6913.00, 766.28]]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Hardened column tile
[[macro]]
name = "dentil_tile"
lef = "build/tile/views/dentil_tile.lef"
gds = "build/tile/final/dentil_tile.gds"
lib = { slow = "build/tile/views/dentil_tile_slow.lib", typical = "build/tile/views/dentil_tile_typ.lib", fast = "build/tile/views/dentil_tile_fast.lib" }

# Ports without a budget of the specification's: clocks, resets and test pins, and the stream, APB
# and scan ports in the modes that the locked entries leave out. Each still gets the driver and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with the outputs tied low; the chains are stitched after placement"

# APB byte address bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words and the byte address bits are ignored, as the APB register map states"

# Crossings between pclk and clk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_core_regs.acknowledge", "u_core_regs.irq", "u_core_regs.core_ready"]
reason = "the APB request and its acknowledge toggle as a four-phase handshake; the interrupt and the core-ready flag are levels; each enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.g_stage.staged", "u_core_reset.u_sync.first_stage", "u_core_reset.u_sync.q"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.first_stage", "u_apb_reset.u_sync.q"]
reason = "presetn is asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_address", "u_apb_regs.hold_write", "u_apb_regs.hold_write_data"]
reason = "held on the APB side from the request's rise until the acknowledge falls; the core reads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data_hold", "u_core_regs.error_hold"]
reason = "held on the core side from the acknowledge's rise until the request falls; the APB side reads them only on its synchronized acknowledge"
