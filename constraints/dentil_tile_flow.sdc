# Dentil-CGRA tile, layout flow: the functional clock with the test pins free
# Placement and repair then see the scan paths too, so shift gets its hold padding. Sign-off
# times each mode with its own case analysis.

# Clocks
source [file join [file dirname [info script]] dentil_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]

source [file join [file dirname [info script]] dentil_tile.sdc]
source [file join [file dirname [info script]] dentil_tile_drivers.sdc]

# Feedthrough capture, 0.3 ns held back for the routed wires
# These paths cross the tile on the crowded Metal3 and lost 0.4 ns from placement to the routed
# tile (run tile_06). The flow asks 0.3 ns more of them, so that placement and repair keep them
# short; sign-off times the real budget.
set_input_delay {*}$tile_arrival -max [format %.3f [expr {$feedthrough_in_max + 0.30}]] [get_ports {west_ft_in[*] east_ft_in[*]}]
