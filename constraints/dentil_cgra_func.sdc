# Dentil-CGRA top, functional mode

# Clocks
source [file join [file dirname [info script]] dentil_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Test pins
# scan_en and test_mode are tied low in operation. The BIST-active flag stays free, so paths from it are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dentil_cgra.sdc]
