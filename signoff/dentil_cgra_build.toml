# Block top: the routed build that both speed grades sign off, with the feed points of its outline
include = "signoff/dentil_cgra_power_$outline.toml"

# Outline, release and build folder; make gives all three (OUTLINE, RELEASE)
[vars]
outline = "1.2"
release = "1.5"
levels = "build"

# The bench of six tiles takes minutes to build, so every tool gets four times its time-out
patience = 4

# The top synthesized from rtl/ and routed by the flow, at every outline. Outlines 1.0 and 1.1 are
# only placed from main; each of their releases is signed off from its own commit.
[files]
synth = "$levels/top/synth/dentil_cgra.v"
def = "$levels/top/10_final.def"
gds = "$levels/top/10_final.gds"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
