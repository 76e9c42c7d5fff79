# MACRO PLACEMENT, FIRST PART
# Read by flow/macros.tcl and the compact derivative's macro script ahead of their own
# arrangement: the checkpoint, the core in microns and the placing helpers.
source flow/settings.tcl

read_checkpoint 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc macro_size {name} {
  global dbu
  set master [[find_macro $name] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower-left corner in core coordinates, snapped to sites and rows inside the core.
proc put {name x y orientation} {
  global core_x core_y core_width core_height dbu
  set site 0.48
  set row 3.78
  lassign [macro_size $name] width height
  set x [expr {min(round($x / $site), floor(($core_width - $width) / $site)) * $site + $core_x}]
  set y [expr {min(round($y / $row), floor(($core_height - $height) / $row)) * $row + $core_y}]
  set inst [find_macro $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
