# LAYER CAPACITY
# The SRAM LEFs obstruct Metal4 only in strips, so the global router saw capacity
# across every macro and overflowed there by 15,000 on Metal4. Nothing may cross a
# macro north to south, so Metal2 to Metal4 get no capacity over any macro.
proc set_route_capacity {} {
  global route_adjustments
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    foreach layer {Metal2 Metal3 Metal4} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
}

# DETAILED ROUTE AND ANTENNAS
# Each antenna round reroutes the touched nets from the router's first pass. One round
# left 18 nets, so up to three are run.
proc route_with_antennas {route_args report} {
  global antenna_diode
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report
}
