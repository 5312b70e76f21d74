# Dentil-CGRA tile, BIST sweep mode

# Clocks
source [file join [file dirname [info script]] dentil_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]

# Test pins
# scan_en and test_mode are tied low in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# bist_en is held high for a whole sweep, so this mode times the sweep's own configuration. The
# functional mode leaves it free and times the paths from it.
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] dentil_tile.sdc]
source [file join [file dirname [info script]] dentil_tile_drivers.sdc]
