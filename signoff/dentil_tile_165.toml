# Column tile, 165 MHz grade
include = ["signoff/dentil_tile_165.limits.toml", "signoff/dentil_tile_build.toml"]
name = "dentil_tile_165-$release"
design = "designs/dentil_tile_165.json"

[[mode]]
name = "func"
sdc = ["constraints/dentil_tile_func.sdc"]
vars = { CLOCK_PERIOD = "6.06" }

[[mode]]
name = "bist"
sdc = ["constraints/dentil_tile_bist.sdc"]
vars = { CLOCK_PERIOD = "6.06" }

[[mode]]
name = "shift"
sdc = ["constraints/dentil_tile_shift.sdc"]
vars = { CLOCK_PERIOD = "6.06" }

# Port budgets of the tile at 6.06 ns, from the plan's 165 MHz budget
# The launch and capture tiles keep their shares of the bypass hop and the feedthrough gives up the
# 0.39 ns, so the link outputs and feedthrough inputs move by the period's cut, as do the signature
# outputs and the reset.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*_data_out*"
output_ns = [0.2, 4.56]

[[timing.port]]
name = "*_data_in*"
input_ns = [-0.3, 1.5]

[[timing.port]]
name = "*_ft_out*"
output_ns = [0.2, 2.8]

[[timing.port]]
name = "*_ft_in*"
input_ns = [-0.3, 3.26]

[[timing.port]]
name = "config_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "bist_signature*"
output_ns = [0.0, 3.61]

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
input_ns = [0.0, 2.8]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]
