source flow/pins_head.tcl

# WEST
# Samples and frame strobe face the ingest, in the band between the macro rows.
set band_low [expr {[lindex [box_of u_bank_e0] 3] + $macro_halo}]
set band_high [expr {[lindex [box_of u_bank_o0] 1] - $macro_halo}]
set west_pins [concat chan_clk chan_rst_n frame_strobe smp_valid smp_ready [bus smp_i*] [bus smp_q*]]
set_io_pin_constraint -region left:$band_low-$band_high -pin_names $west_pins
set_io_pin_constraint -group -order -pin_names [concat [bus smp_i*] [bus smp_q*]]

# EAST
# The LLR port leaves at the east end of channel M.
set channel_low [expr {[lindex [box_of u_grid2] 3] + $macro_halo / 2}]
set channel_high [expr {[lindex [box_of u_grid4] 1] - $macro_halo / 2}]
set east_pins [concat llr_valid llr_last llr_ready [bus llr_data*]]
set_io_pin_constraint -region right:$channel_low-$channel_high -pin_names $east_pins
set_io_pin_constraint -group -order -pin_names [bus llr_data*]

# SOUTH
# Register port and scan pins sit in the gap between the sample banks and u_grid0.
set gap_low [lindex [box_of u_bank_e0] 2]
set gap_high [lindex [box_of u_grid0] 0]
set south_pins [concat reg_req reg_we reg_ack [bus reg_addr*] [bus reg_wdata*] [bus reg_rdata*] \
  scan_en scan_mode [bus scan_in*] [bus scan_out*]]
set_io_pin_constraint -region bottom:$gap_low-$gap_high -pin_names $south_pins
foreach group [list [bus reg_addr*] [bus reg_wdata*] [bus reg_rdata*] [bus scan_in*] [bus scan_out*]] {
  set_io_pin_constraint -group -order -pin_names $group
}

source flow/pins_tail.tcl
