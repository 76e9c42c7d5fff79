source flow/macros_head.tcl

lassign [macro_size u_bank_e0] bank_width bank_height
lassign [macro_size u_grid0] grid_width grid_height
lassign [macro_size u_track_ram] track_width track_height

# WEST COLUMN
# Two facing bank pairs against the west edge and flush with the north edge, pin edges
# towards a channel that opens east to the lanes: the even pair below the odd pair.
# MX turns the lower macro's pin edge north. The corner below is the clock entry,
# ingest and south pin strip.
set odd_y [expr {$core_height - 2 * $bank_height - $bank_channel}]
set even_y [expr {$odd_y - $back_gap - 2 * $bank_height - $bank_channel}]
put u_bank_e0 0 $even_y MX
put u_bank_e1 0 [expr {$even_y + $bank_height + $bank_channel}] R0
put u_bank_o0 0 $odd_y MX
put u_bank_o1 0 [expr {$odd_y + $bank_height + $bank_channel}] R0

# EAST COLUMN
# Three facing pairs against the east edge, channels opening west, from the south:
# grid0 and grid1, grid2 and grid3 (the LLR port leaves at this channel's east end),
# grid4 and the tracking memory.
set column_x [expr {$core_width - $grid_width}]
set y 0.0
foreach {lower upper upper_height} [list u_grid0 u_grid1 $grid_height u_grid2 u_grid3 $grid_height u_grid4 u_track_ram $track_height] {
  put $lower $column_x $y MX
  put $upper $column_x [expr {$y + $grid_height + $grid_channel}] R0
  set y [expr {$y + $grid_height + $grid_channel + $upper_height + $back_gap}]
}
source flow/macro_keepouts.tcl

write_checkpoint 2_2_macros
