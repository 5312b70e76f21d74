# Power grid: Metal1 rails, Metal5 over the macros, TopMetal1 and TopMetal2 over the die

source [file dirname [info script]]/views.tcl
read_db $::env(RESULTS)/2_scan.odb

# Supply nets
# The SRAMs' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal2 stripes are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Tiles
# Metal5 crosses the tile's Metal4 supply stripes and carries the tile current up to TopMetal1.
define_pdn_grid -name tiles -macro -cells {^dentil_tile$} -voltage_domains CORE
add_pdn_stripe -grid tiles -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid tiles -layers {Metal4 Metal5}
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAMs
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 in the upper part of the macro.
define_pdn_grid -name srams -macro -cells {^RM_IHPSG13_} -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.78
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(RESULTS)/3_pdn.odb
write_def $::env(RESULTS)/3_pdn.def
