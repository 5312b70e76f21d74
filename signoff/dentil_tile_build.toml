# Column tile: the routed build that both speed grades sign off

# Outline, release and build folder; make gives all three (OUTLINE, RELEASE)
[vars]
outline = "1.2"
release = "1.5"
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

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with the outputs tied low; the chains are stitched after placement"
