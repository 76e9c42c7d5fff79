source flow/settings.tcl

read_checkpoint 2_2_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc box_of {name} {
  global dbu
  set box [[find_macro $name] getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc on_track {value} {
  global track_pitch_x
  return [expr {round($value / $track_pitch_x) * $track_pitch_x}]
}

proc bus {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# CLOCK AND RESET
# Both enter at the southwest corner, below the bank column.
set core_x [expr {double([$core xMin]) / $dbu}]
set pin_size {0.20 1.00}
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [on_track [expr {$core_x + 40.0}]] 0] \
  -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [on_track [expr {$core_x + 50.0}]] 0] \
  -pin_size $pin_size -force_to_die_boundary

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

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks

# CHECK
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    stop "pin [$bterm getName] is not placed"
  }
}

set report [open $report_dir/pins.rpt w]
set names {}
foreach bterm [$block getBTerms] {
  lappend names [$bterm getName]
}
foreach name [lsort -dictionary $names] {
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  puts $report [format "%-16s %-8s %9.2f %9.2f" [$bterm getName] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $report

write_checkpoint 2_3_pins
