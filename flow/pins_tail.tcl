# PIN PLACEMENT, LAST PART
# Read by flow/pins.tcl and the compact derivative's pin script after their own pin
# regions: places the pins, checks that each is placed, reports and saves.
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
