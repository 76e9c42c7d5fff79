source flow/macros_head.tcl

# The first cut of the floorplan was drawn on a 2,540 x 1,680 um core, and its
# positions are scaled to this one.
set scale_x [expr {$core_width / 2540.0}]
set scale_y [expr {$core_height / 1680.0}]

lassign [macro_size u_bank_e0] bank_width bank_height
lassign [macro_size u_grid0] grid_width grid_height
lassign [macro_size u_track_ram] track_width track_height
set row_step [expr {$bank_width + 40.0}]
set bank_x [expr {170.0 * $scale_x}]
set column_x [expr {$core_width - $grid_width - 36.0 * $scale_x}]
set north_y [expr {$core_height - $bank_height}]
set pair_gap 10.0

# SOUTH ROW
# MX turns the pin edge north, towards the band.
put u_bank_e1 $bank_x 0 MX
put u_bank_e0 [expr {$bank_x + $row_step}] 0 MX
put u_grid0 $column_x 0 MX

# NORTH ROW
put u_bank_o1 $bank_x $north_y R0
put u_bank_o0 [expr {$bank_x + $row_step}] $north_y R0
put u_grid1 $column_x [expr {$core_height - $grid_height}] R0

# EAST COLUMN
# Two pairs back to back, pin edges out: grid3 faces channel S, grid2 and grid4 face
# channel M, the tracking memory faces channel N.
set grid3_y [expr {420.0 * $scale_y}]
set grid4_y [expr {1010.0 * $scale_y}]
put u_grid3 $column_x $grid3_y R0
put u_grid2 $column_x [expr {$grid3_y + $grid_height + $pair_gap}] MX
put u_grid4 $column_x $grid4_y R0
put u_track_ram $column_x [expr {$grid4_y + $grid_height + $pair_gap}] MX

source flow/macro_keepouts.tcl

write_checkpoint 2_2_macros
