# Port buffers, electrical repair and detailed placement, then timing at the slow corner

source [file dirname [info script]]/views.tcl
read_db $::env(RESULTS)/5_stitch.odb
read_sdc $::env(SDC)
corner_wire_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Port buffers
# Every port that switches gets its own buffer, placed by the pin: stream in at the west edge,
# stream out at the east edge, the rest on the south edge.
buffer_ports -buffer_cell sg13g2_buf_4
# rst_n is left out, and would reach the reset synchronizer and the test-mode mux straight from
# the pin. Its own buffer is kept from later repairs, which remove buffers put in by hand.
set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_4 -net rst_n -buffer_name rst_n_port \
    -net_name rst_n_buffered]
# Later setup repair removed a port's buffer now and then, so every buffer at a port other than
# a clock is kept as it is. A port that the placer had already buffered keeps that buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk pclk}} continue
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# Test signals
source [file dirname [info script]]/test_signals.tcl

# Tie cells
# One tie cell held the reset pins of every flop without a reset. Each load gets its own.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Electrical repair
# A fifth of each slew and load limit stays in hand for the routed wires, which detour round the
# SRAMs and the channel mouths where the placement's estimates run straight.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legal placement
detailed_placement

# Setup repair
# Hold waits for the clock tree, since ideal clocks give no true hold picture at the SRAM pins.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Timing
estimate_parasitics -placement
report_design_area > $::env(REPORTS)/6_placed_area.txt
report_cell_usage > $::env(REPORTS)/6_placed_cells.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $::env(REPORTS)/6_placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(REPORTS)/6_placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/6_placed_electrical.txt
report_worst_slack -max > $::env(REPORTS)/6_placed_summary.txt
report_tns >> $::env(REPORTS)/6_placed_summary.txt
report_worst_slack -min >> $::env(REPORTS)/6_placed_summary.txt

write_db $::env(RESULTS)/6_placed.odb
write_def $::env(RESULTS)/6_placed.def
write_verilog $::env(RESULTS)/6_placed.v
