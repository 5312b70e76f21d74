# Synthesis of dentil_cgra with the tile as a black box, for the configuration write check

set netlist [lindex $argv 0]
set out [file dirname $netlist]
file mkdir $out

# Libraries, macros last
read_liberty $::env(LIB_SLOW)
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    read_liberty $::env(SRAM_DIR)/lib/${sram}_slow_1p08V_125C.lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    read_lef $::env(SRAM_DIR)/lef/$sram.lef
}
set_thread_count $::env(THREADS)

# Register settings of the top's own synthesis
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Sources, the tile boxed
read_rtl -top dentil_cgra -blackbox dentil_tile {*}$::env(TOP_RTL_FILES)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize
report_results
write_netlist $netlist
