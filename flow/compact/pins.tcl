source flow/pins_head.tcl

# WEST
# Samples and frame strobe enter low on the west edge, beside the ingest in the strip
# below the bank column.
set core_y [expr {double([$core yMin]) / $dbu}]
set strip_high [expr {[lindex [box_of u_bank_e0] 1] - $macro_halo}]
set west_pins [concat chan_clk chan_rst_n frame_strobe smp_valid smp_ready [bus smp_i*] [bus smp_q*]]
set_io_pin_constraint -region left:[expr {$core_y + 20.0}]-$strip_high -pin_names $west_pins
set_io_pin_constraint -group -order -pin_names [concat [bus smp_i*] [bus smp_q*]]

# EAST
# The LLR port leaves at the east end of the channel between u_grid2 and u_grid3.
set channel_low [expr {[lindex [box_of u_grid2] 3] + $macro_halo / 2}]
set channel_high [expr {[lindex [box_of u_grid3] 1] - $macro_halo / 2}]
set east_pins [concat llr_valid llr_last llr_ready [bus llr_data*]]
set_io_pin_constraint -region right:$channel_low-$channel_high -pin_names $east_pins
set_io_pin_constraint -group -order -pin_names [bus llr_data*]

# SOUTH
# Register port and scan pins lie east of the clock entry, under the ingest strip and
# the south end of the band, which holds the register block.
set south_low [expr {$core_x + 80.0}]
set south_high [expr {[lindex [box_of u_grid0] 0] - $macro_halo}]
set south_pins [concat reg_req reg_we reg_ack [bus reg_addr*] [bus reg_wdata*] [bus reg_rdata*] \
  scan_en scan_mode [bus scan_in*] [bus scan_out*]]
set_io_pin_constraint -region bottom:$south_low-$south_high -pin_names $south_pins
foreach group [list [bus reg_addr*] [bus reg_wdata*] [bus reg_rdata*] [bus scan_in*] [bus scan_out*]] {
  set_io_pin_constraint -group -order -pin_names $group
}

source flow/pins_tail.tcl
