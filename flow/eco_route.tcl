source flow/settings.tcl

# ECO ROUTE
# The second session of the ECO stage: detailed routing and antenna repair of the
# globally routed database that flow/eco.tcl wrote, fill, counts against the start, and
# the final database.
read_checkpoint 6_0_eco
if {![grt::have_routes]} {
  stop "6_0_eco holds no global routes"
}
source $flow_dir/6_0_eco_state.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/routing.tcl

proc is_diode {inst} {
  global antenna_diode
  return [expr {[[$inst getMaster] getName] eq $antenna_diode}]
}

set route_args [list -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 30 -verbose 1]
route_with_antennas $route_args $report_dir/eco_antennas.rpt
set antenna_violations [check_antennas]

# FILL
# The placer names fill by row and site, so where nothing changed the start's fill
# comes back under the same names. Fill within a micron of a macro's side goes, as in
# the final stage.
filler_placement $fill_cells
set clearance [expr {round(1.0 * $dbu)}]
foreach macro [macro_insts] {
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    if {[$cell xMax] > [$box xMin] - $clearance && [$cell xMin] < [$box xMax] + $clearance} {
      odb::dbInst_destroy $inst
    }
  }
}
global_connect
if {[catch {check_placement -verbose} message]} {
  stop "check_placement: $message"
}

# COUNTS
set cells_added 0
set cells_moved 0
set cells_resized 0
set fill_kept 0
set fill_total 0
set diodes_added 0
set start_fill {}
foreach cell $fill {
  dict set start_fill [lindex $cell 0] [lrange $cell 1 2]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    incr fill_total
    if {[dict exists $start_fill $name] && [dict get $start_fill $name] eq [list [$master getName] [$inst getLocation]]} {
      incr fill_kept
    }
    continue
  }
  if {![dict exists $before $name]} {
    incr cells_added
    if {[is_diode $inst]} { incr diodes_added }
    continue
  }
  lassign [dict get $before $name] old_master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr cells_moved }
  if {$old_master ne [$master getName]} { incr cells_resized }
}
set cells_removed 0
dict for {name data} $before {
  if {[$block findInst $name] eq "NULL"} { incr cells_removed }
}

# The database and DEF are written ahead of any extraction, which drops the router's patches.
write_checkpoint 6_final
write_def $flow_dir/6_final.def
write_verilog -remove_cells $fill_cells $flow_dir/6_final.v

set drc 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
  set drc [regexp -all -line {^\s*violation type} [read [open $report_dir/eco_route_drc.rpt]]]
}
set out [open $report_dir/eco.rpt w]
puts $out [format "%-34s %s" "start database" $start_database]
puts $out [format "%-34s %8d" "patched cone cells" $eco_cells_count]
puts $out [format "%-34s %8d" "new flops" $new_flops_count]
puts $out [format "%-34s %8d" "output port buffers" $port_buffers]
puts $out [format "%-34s %8d" "cells added" $cells_added]
puts $out [format "%-34s %8d" "  of them antenna diodes" $diodes_added]
puts $out [format "%-34s %8d" "cells removed" $cells_removed]
puts $out [format "%-34s %8d" "  of them antenna diodes" $removed_diodes]
puts $out [format "%-34s %8d" "cells moved" $cells_moved]
puts $out [format "%-34s %8d" "cells resized" $cells_resized]
puts $out [format "%-34s %8d" "fill cells of the start" [llength $fill]]
puts $out [format "%-34s %8d" "fill cells now" $fill_total]
puts $out [format "%-34s %8d" "  of them as in the start" $fill_kept]
puts $out [format "%-34s %8d" "clock leaf nets joined" [dict size $clock_nets]]
puts $out [format "%-34s %8d" "rerouted nets" $rerouted]
puts $out [format "%-34s %8d" "routing violations" $drc]
puts $out [format "%-34s %8d" "antenna violations" $antenna_violations]
puts $out [format "%-34s %8d" "fanout buffers" $fanout_buffers]
puts $out [format "%-34s %8d" "electrical repair buffers" $electrical_buffers]
puts $out [format "%-34s %8d" "start cells resized by it" $electrical_resized]
puts $out [format "%-34s %8d" "buffer chains kept at endpoints" $kept_chains]
puts $out [format "%-34s %8d" "hold delay cells" $hold_cells]
puts $out [format "%-34s %8d s" "run time" [expr {[clock seconds] - $start_time}]]
puts $out ""
puts $out "scan chain positions"
foreach entry $chained {
  puts $out "  [lindex $entry 0] between [lindex $entry 1] and [lindex $entry 2]"
}
close $out
puts [read [open $report_dir/eco.rpt]]
puts [read [open $report_dir/eco_timing.rpt]]
if {$drc || $antenna_violations} {
  stop "the ECO route left $drc routing and $antenna_violations antenna violations"
}
