# Dentil-CGRA tile, layout flow: the functional clock with the test pins free
# Placement and repair then see the scan paths too, so shift gets its hold padding. Sign-off
# times each mode with its own case analysis.

# Clocks
create_clock -name clk -period 6.45 [get_ports clk]

source [file join [file dirname [info script]] dentil_tile.sdc]
source [file join [file dirname [info script]] dentil_tile_drivers.sdc]
