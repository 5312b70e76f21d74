# A routed level at one corner: its views, database and extracted wires

source $::env(PNR_HOOKS)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env(LIB_[string toupper $corner])
if {$level eq "dentil_cgra"} {
    foreach sram [list $::env(SRAM_2P) $::env(SRAM_1P)] {
        read_liberty $::env(SRAM_DIR)/lib/${sram}_$sram_corner.lib
    }
    read_liberty $::env(HANDOFF_TILE_VIEWS)/dentil_tile_$corner.lib
}

read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
