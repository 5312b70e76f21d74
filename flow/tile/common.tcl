# Settings shared by the tile's stages

source $::env(PNR_HOOKS)
source flow/parasitics.tcl
source flow/hold_loads.tcl
set tile_dir $::env(TILE_DIR)
set tile_top dentil_tile

# Rows: the control band at the south, then each PE as its logic rows under its 40 slices, one row
# for each bit slice. Outline 1.0 has no logic rows; the derivative gives each PE five, which carry
# the multiplier and ALU logic of its dense low slices (see the plan, Derivative outline).
set band_rows $::env(TILE_BAND_ROWS)
set slice_rows 40
set pe_rows 4
set logic_rows $::env(TILE_LOGIC_ROWS)
set pe_pitch [expr {$logic_rows + $slice_rows}]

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
    expr {$::band_rows + $::pe_pitch * $row + $::logic_rows + $bit}
}
