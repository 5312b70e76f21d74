# Netlists of a routed level: one for simulation, one with every cell and supply for LVS

source $::env(PNR_HOOKS)
read_db $::env(HANDOFF_DB)
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_lvs.v

# Abstract of the block, with its signal pins and the supply stripes on TopMetal2
if {$level eq "dentil_cgra"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
