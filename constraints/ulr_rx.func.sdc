source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name chan_clk -period 32.552 [get_ports chan_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan multiplexers and the reset synchronizer bypass off.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode keeps the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk chan_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# FRAME STROBE
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 3.8 [get_ports frame_strobe]
set_input_delay {*}$clk_outside -min 0.0 [get_ports frame_strobe]

# REGISTER PORT
set_input_delay {*}$clk_outside -max 3.3 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$clk_outside -max 3.3 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# LLR PORT
set_input_delay {*}$clk_outside -max 4.2 [get_ports llr_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports llr_ready]
set_output_delay {*}$clk_outside -max 4.2 [get_ports {llr_valid llr_last llr_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {llr_valid llr_last llr_data[*]}]

# SAMPLE PORT
set chan_outside [at_mean_arrival chan_clk]
set_input_delay {*}$chan_outside -max 14.0 [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$chan_outside -min 0.0 [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_output_delay {*}$chan_outside -max 14.0 [get_ports smp_ready]
set_output_delay {*}$chan_outside -min 0.0 [get_ports smp_ready]

# SCAN PORTS
# Chains 0 to 6 hold clk flops and chain 7 the chan_clk flops.
set clk_scan [expr {0.40 * 8.333}]
set chan_scan [expr {0.40 * 32.552}]
set_input_delay {*}$clk_outside -max $clk_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$clk_outside -max $clk_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$chan_outside -max $chan_scan [get_ports {scan_in[7]}]
set_input_delay {*}$chan_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$chan_outside -max $chan_scan [get_ports {scan_out[7]}]
set_output_delay {*}$chan_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# rst_n and chan_rst_n are asserted asynchronously and reach only the reset
# synchronizers' clear pins, so their paths get a length bound and no removal check.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$chan_outside 0.0 [get_ports chan_rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n chan_rst_n}]
set_false_path -hold -from [get_ports {rst_n chan_rst_n}]

# CROSSINGS
# The FIFO's Gray pointers, its clear handshake (clear_done and rd_cleared) and its
# qualified data words cross between clk and chan_clk through synchronizers. One clk
# period bounds their skew in both directions, less than the two synchronizer stages
# take, and hold does not apply across.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks chan_clk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks chan_clk]
set_false_path -hold -from [get_clocks chan_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks chan_clk]
