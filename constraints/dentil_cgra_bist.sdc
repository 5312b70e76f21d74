# Dentil-CGRA top, BIST sweep mode

# Clocks
source [file join [file dirname [info script]] dentil_grade.sdc]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Test pins
# scan_en and test_mode are tied low in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The sequencer holds its BIST-active register high for a whole sweep, so this mode times the
# sweep's own configuration. The functional mode leaves it free and times the paths from it.
set_case_analysis 1 [get_pins {u_bist_sequencer.bist_en$_DFFE_PP0P_/Q}]

source [file join [file dirname [info script]] dentil_cgra.sdc]
