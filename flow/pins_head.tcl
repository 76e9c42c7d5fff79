# PIN PLACEMENT, FIRST PART
# Read by flow/pins.tcl and the compact derivative's pin script ahead of their own
# pin regions: the checkpoint, the outline, the helpers and the clock and reset pins.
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
# Both enter on the south edge, 40 and 50 um from the core's southwest corner.
set core_x [expr {double([$core xMin]) / $dbu}]
set pin_size {0.20 1.00}
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [on_track [expr {$core_x + 40.0}]] 0] \
  -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [on_track [expr {$core_x + 50.0}]] 0] \
  -pin_size $pin_size -force_to_die_boundary
