# Dentil-CGRA tile, functional mode

# Clocks
source [file join [file dirname [info script]] dentil_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]

# Test pins
# scan_en and test_mode are tied low in operation. bist_en stays free, so paths from it are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dentil_tile.sdc]
source [file join [file dirname [info script]] dentil_tile_drivers.sdc]
