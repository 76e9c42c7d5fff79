source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clock ports in phase during shift, so paths between the two
# scan clocks are timed as synchronous.
create_clock -name scan_clk -period 40.0 [get_ports clk]
create_clock -name scan_chan_clk -period 40.0 [get_ports chan_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode hands the raw resets to the flops and selects the scan inputs.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds every clock gate open and every scan multiplexer on its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while it shifts, or the chains would not move.
set_case_analysis 1 [get_ports {rst_n chan_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk chan_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN_CLK PORTS
# In shift mode every data port is timed with 40% of the period outside the block.
set clk_outside [at_mean_arrival scan_clk]
set clk_budget [expr {0.40 * 40.0}]
set clk_inputs [get_ports {frame_strobe reg_req reg_we reg_addr[*] reg_wdata[*] llr_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {reg_ack reg_rdata[*] llr_valid llr_last llr_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $clk_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# SCAN_CHAN_CLK PORTS
set chan_outside [at_mean_arrival scan_chan_clk]
set chan_inputs [get_ports {smp_i[*] smp_q[*] smp_valid scan_in[7]}]
set chan_outputs [get_ports {smp_ready scan_out[7]}]
set_input_delay {*}$chan_outside -max $clk_budget $chan_inputs
set_input_delay {*}$chan_outside -min 0.0 $chan_inputs
set_output_delay {*}$chan_outside -max $clk_budget $chan_outputs
set_output_delay {*}$chan_outside -min 0.0 $chan_outputs

# SCAN CLOCK CROSSINGS
# No chain crosses between the two scan clocks, so their paths carry no shifted data.
# Those paths end on functional inputs that shift mode deselects, and they keep their
# setup bound but no hold check.
set_false_path -hold -from [get_clocks scan_chan_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_chan_clk]
