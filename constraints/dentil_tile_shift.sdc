# Dentil-CGRA tile, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]

# Test pins
# scan_en and test_mode are held high by the tester for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dentil_tile.sdc]
source [file join [file dirname [info script]] dentil_tile_drivers.sdc]
