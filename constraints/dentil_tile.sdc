# Dentil-CGRA tile: interfaces shared by every mode, read after the mode's clock and case analysis

# Clock uncertainty
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Loads and limits
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the tile's own registers
source /opt/signoff/sdc.tcl
set tile_arrival [at_mean_arrival clk]

# Links to the neighbor tiles, west and east edges
# A bypass hop runs from column k's output register through tile k+1's feedthrough into column
# k+2's operand register in one cycle. After the uncertainty, two 20 um channels of 0.05 ns and the
# skew of two neighbor pairs of 0.15 ns, the launch tile keeps 1.30 ns and the capture tile 2.60 ns at
# either grade, and the feedthrough, which is only buffers and wire, gets the rest: 1.95 ns at 6.45 ns
# and 1.56 ns at 6.06 ns. Link inputs may change 0.3 ns before our own clock, so the tile pads its own
# inputs, and outputs hold until 0.15 ns before it for a neighbor whose clock leads. Hold is checked
# on one edge, so these minimum delays hold for both grades.
source [file join [file dirname [info script]] dentil_grade.sdc]
set launch_share 1.30
set capture_share 2.60
set link_out_max [format %.3f [expr {$core_period - 0.20 - $launch_share}]]
set link_in_max [format %.3f [expr {$launch_share + 0.05 + 0.15}]]
set feedthrough_out_max [format %.3f [expr {$capture_share + 0.05 + 0.15}]]
set feedthrough_in_max [format %.3f [expr {$core_period - 0.20 - $capture_share}]]

set link_out [get_ports {west_data_out[*] east_data_out[*]}]
set link_in [get_ports {west_data_in[*] east_data_in[*]}]
set feedthrough_out [get_ports {west_ft_out[*] east_ft_out[*]}]
set feedthrough_in [get_ports {west_ft_in[*] east_ft_in[*]}]
set_output_delay {*}$tile_arrival -max $link_out_max $link_out
set_output_delay {*}$tile_arrival -min 0.20 $link_out
set_input_delay {*}$tile_arrival -max $link_in_max $link_in
set_input_delay {*}$tile_arrival -min -0.30 $link_in
set_output_delay {*}$tile_arrival -max $feedthrough_out_max $feedthrough_out
set_output_delay {*}$tile_arrival -min 0.20 $feedthrough_out
set_input_delay {*}$tile_arrival -max $feedthrough_in_max $feedthrough_in
set_input_delay {*}$tile_arrival -min -0.30 $feedthrough_in

# South control band
# Every input comes from a register of the top's south strip under the tile and is registered once
# in the band. The strip keeps 3.0 ns at either grade, and the tile, whose band registers sit at the
# pins, takes the faster grade's cut.
set band_in [get_ports {config_data[*] config_valid stall ctx_sel[*] column_active bist_en
    bist_capture bist_pattern[*] bist_inject[*] col_id[*]}]
set_input_delay {*}$tile_arrival -max 3.0 $band_in
set_input_delay {*}$tile_arrival -min 0.0 $band_in

# Signature read-back
# The BIST sequencer sits in the middle of the south strip, up to 2.5 mm from the tile, so the top
# takes the larger share. The tile keeps 2.25 ns at either grade and the top gets the rest.
set signature_out [get_ports {bist_signature[*]}]
set_output_delay {*}$tile_arrival -max [format %.3f [expr {$core_period - 0.20 - 2.25}]] $signature_out
set_output_delay {*}$tile_arrival -min 0.0 $signature_out

# Reset
# rst_n leaves the top's reset stage register on a clock edge and is released synchronously, so
# recovery and removal are timed like data. Both sides fan out to thousands of flops, and the tile
# keeps 0.25 ns more than the top at either grade: 3.25 and 3.00 ns at 6.45 ns, 3.055 and 2.805 ns at
# 6.06 ns.
set_input_delay {*}$tile_arrival -max [format %.3f [expr {($core_period - 0.20 - 0.25) / 2}]] [get_ports rst_n]
set_input_delay {*}$tile_arrival -min 0.0 [get_ports rst_n]

# Scan data: a quarter of the period on each side
set scan_quarter [expr {[get_property [get_clocks clk] period] / 4.0}]
set_input_delay {*}$tile_arrival -max $scan_quarter [get_ports {scan_in[*]}]
set_input_delay {*}$tile_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tile_arrival -max $scan_quarter [get_ports {scan_out[*]}]
set_output_delay {*}$tile_arrival -min 0.0 [get_ports {scan_out[*]}]
