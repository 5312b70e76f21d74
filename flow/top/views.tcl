# Physical and timing views of the top, read by every stage
source $::env(PNR_HOOKS)
source [file dirname [info script]]/../parasitics.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    read_lef $::env(SRAM_DIR)/lef/$sram.lef
}
read_lef $::env(TILE_LEF)

read_liberty $::env(LIB_SLOW)
foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
    read_liberty $::env(SRAM_DIR)/lib/${sram}_slow_1p08V_125C.lib
}

read_liberty $::env(TILE_LIB)
