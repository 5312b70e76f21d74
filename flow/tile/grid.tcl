# Power grid: Metal1 rails under the rows, Metal4 stripes that are the tile's supply pins

source flow/tile/common.tcl
open_stage 3_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# A VDD and a VSS stripe every 40 um. The top's Metal5 stripes cross them anywhere along the tile's
# height, so no ring is needed.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
