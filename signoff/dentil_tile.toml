# Column tile: sign-off configuration that follows the implementation
include = "signoff/dentil_tile.limits.toml"
name = "dentil_tile-$release"
design = "designs/dentil_tile.json"

# Outline, release and build folder; make gives all three (OUTLINE, RELEASE)
[vars]
outline = "1.2"
release = "1.4"
levels = "build"

# The bench of six tiles takes minutes to build, so every tool gets four times its time-out
patience = 4

[files]
synth = "$levels/tile/synth/dentil_tile.v"
def = "$levels/tile/final/dentil_tile.def"
gds = "$levels/tile/final/dentil_tile.gds"

# Memories of the top, which the bench around the tile needs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dentil_tile_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dentil_tile_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dentil_tile_shift.sdc"]

# Port budgets of the tile, derived in the plan from the bypass hop and the south strip
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*_data_out*"
output_ns = [0.2, 4.95]

[[timing.port]]
name = "*_data_in*"
input_ns = [-0.3, 1.5]

[[timing.port]]
name = "*_ft_out*"
output_ns = [0.2, 2.8]

[[timing.port]]
name = "*_ft_in*"
input_ns = [-0.3, 3.65]

[[timing.port]]
name = "config_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "bist_signature*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "stall"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ctx_sel*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "column_active"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "col_id*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with the outputs tied low; the chains are stitched after placement"
