# Dentil-CGRA top: interfaces shared by every mode, read after the mode's clocks and case analysis

# Clock uncertainty
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Tied feedthrough
# The east edge of u_tile_5 is tied low, and its westbound feedthrough (west_ft_out, a wire from
# east_data_in) feeds u_tile_4, so those pins are always 0. The tile's timing view has no logic
# function to carry the constant through, so it is set on the output pins here.
set_case_analysis 0 [get_pins {u_tile_5/west_ft_out[*]}]

# Fanout limit of the kit
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at our own registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Stream in, west edge
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_arrival -max 2.9 $stream_in
set_input_delay {*}$core_arrival -min 0.0 $stream_in
set_output_delay {*}$core_arrival -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports s_axis_tready]

# Stream out, east edge
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_arrival -max 2.6 $stream_out
set_output_delay {*}$core_arrival -min 0.0 $stream_out
set_input_delay {*}$core_arrival -max 2.6 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports m_axis_tready]

# APB, south edge
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_arrival -max 9.0 $apb_in
set_input_delay {*}$apb_arrival -min 0.0 $apb_in
set_output_delay {*}$apb_arrival -max 9.0 $apb_out
set_output_delay {*}$apb_arrival -min 0.0 $apb_out

# Scan data, south edge
# Chains 0 to 30 shift on clk and chain 31 holds the APB block's own registers on pclk. Each side
# gets a quarter of its clock's period, which is 10 ns in the shift mode.
set core_quarter [expr {[get_property [get_clocks clk] period] / 4.0}]
set apb_quarter [expr {[get_property [get_clocks pclk] period] / 4.0}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max $core_quarter $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max $core_quarter $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$apb_arrival -max $apb_quarter [get_ports {scan_in[31]}]
set_input_delay {*}$apb_arrival -min 0.0 [get_ports {scan_in[31]}]
set_output_delay {*}$apb_arrival -max $apb_quarter [get_ports {scan_out[31]}]
set_output_delay {*}$apb_arrival -min 0.0 [get_ports {scan_out[31]}]

# Asynchronous resets
# Both bounds are the functional core period, in the shift mode too
source [file join [file dirname [info script]] dentil_grade.sdc]
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# Both resets assert at any time and are released through a two-flop synchronizer in their own
# domain, so hold means nothing here. The bound keeps the assertion within one core period of
# every reset pin, including the test-mode path from rst_n straight to all reset pins.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer, or in a holding
# register that is sampled only after the synchronized request, so only the wire and logic delay
# is bounded, to one core period, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
