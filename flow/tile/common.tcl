# Settings shared by the tile's stages

source $::env(PNR_HOOKS)
source flow/parasitics.tcl
set tile_dir $::env(TILE_DIR)
set tile_top dentil_tile

# Rows: a PE is 40 rows, one for each bit slice, above the 8 rows of the control band
set band_rows 8
set slice_rows 40
set pe_rows 4

# One corner a session: slow unless a view of another corner is written
set tile_corner [expr {[info exists ::env(TILE_CORNER)] ? $::env(TILE_CORNER) : "slow"}]
read_liberty $::env(LIB_[string toupper $tile_corner])

# Cells the kit reserves, and the clock gate that only the RTL places
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc open_stage {name} {
    read_db $::tile_dir/$name.odb
    read_sdc $::env(TILE_SDC)
    corner_wire_rc $::tile_corner
}

proc save_stage {name} {
    write_db $::tile_dir/$name.odb
    write_def $::tile_dir/$name.def
}

# Placement row of bit slice b of PE r
proc slice_row {row bit} {
    expr {$::band_rows + $::slice_rows * $row + $bit}
}
