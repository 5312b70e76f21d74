# Synthesis of dentil_cgra into the netlist named by the first argument

set netlist [lindex $argv 0]
set out [file dirname $netlist]
file mkdir $out

# Libraries, macros last
read_liberty $::env(LIB_SLOW)
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    read_liberty $::env(SRAM_DIR)/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty $::env(TILE_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    read_lef $::env(SRAM_DIR)/lef/$sram.lef
}
set_thread_count $::env(THREADS)

# Registers keep their RTL names and polarity, so that the constraints, the scan script and the
# equivalence check find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Sources
read_rtl -top dentil_cgra {*}$::env(TOP_RTL_FILES)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages
report_results
report_checks -path_count 10
write_netlist $netlist
write_register_record $out/dentil_cgra.registers.tsv

# Cell counts; the tiles and SRAMs are counted apart
report_cell_usage -flat > $out/dentil_cgra.cells.txt
