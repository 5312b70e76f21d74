# Global placement of the top's own logic around the fixed macros

source [file dirname [info script]]/views.tcl
read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(SDC)
corner_wire_rc

# Clock gates come only from the RTL, and the two-output flop has no scan twin. The smallest
# buffer is left out too: allowed, it left an SRAM address pin at 0.67 ns slew against 0.595 ns.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

source [file dirname [info script]]/sram_registers.tcl

# Tie cells
# Every flop without a reset holds RESET_B high from a tie cell. With one tie cell for hundreds of
# pins, the placer's own repair built a fanout tree of buffers on that constant across the strips.
# Each load gets its own tie cell first, which the placer puts beside it.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Test signals
# scan_en and test_mode get trees of their own after placement (test_signals.tcl), so the placer's
# repair must leave them as they are. Left open, scan_en came out of it with 669 buffers, up to 20
# deep.
set_dont_touch [get_nets {scan_en test_mode}]

# The strips hold far less logic than room, so the target density keeps each unit compact
# around its macros and pins instead of spreading it over the whole strip.
global_placement -timing_driven -density 0.62

write_db $::env(RESULTS)/4_global.odb
