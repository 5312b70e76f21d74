# Block top, 165 MHz grade
include = ["signoff/dentil_cgra_165.limits.toml", "signoff/dentil_cgra_build.toml"]
name = "dentil_cgra_165-$release"
design = "designs/dentil_cgra_165.json"

[[mode]]
name = "func"
sdc = ["constraints/dentil_cgra_func.sdc"]
vars = { CLOCK_PERIOD = "6.06" }

[[mode]]
name = "bist"
sdc = ["constraints/dentil_cgra_bist.sdc"]
vars = { CLOCK_PERIOD = "6.06" }

[[mode]]
name = "shift"
sdc = ["constraints/dentil_cgra_shift.sdc"]
vars = { CLOCK_PERIOD = "6.06" }

# Hardened column tile, with the tile's sign-off run of the same grade
[[macro]]
name = "dentil_tile"
lef = "$levels/tile/views/dentil_tile.lef"
gds = "$levels/tile/final/dentil_tile.gds"
report = "$levels/signoff/dentil_tile_165/report.json"
lib = { slow = "$levels/tile/views/dentil_tile_slow.lib", typical = "$levels/tile/views/dentil_tile_typ.lib", fast = "$levels/tile/views/dentil_tile_fast.lib" }
