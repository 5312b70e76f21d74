# Global placement of the top's own logic around the fixed macros

source [file dirname [info script]]/views.tcl
read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock gates come only from the RTL, and the two-output flop has no scan twin.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source [file dirname [info script]]/sram_registers.tcl

# The strips hold far less logic than room, so the target density keeps each unit compact
# around its macros and pins instead of spreading it over the whole strip.
global_placement -timing_driven -density 0.62

write_db $::env(RESULTS)/4_global.odb
