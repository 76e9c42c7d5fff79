source flow/settings.tcl

read_checkpoint 5_2_route
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set block [ord::get_db_block]

# PARASITICS
# Nets that the repair changes have no parasitics until the next extraction.
foreach corner $corners {
  read_spef -corner $corner $flow_dir/5_2_route_$corner.spef
}
report_worst_slacks "routed, extracted" $report_dir/route_repair.rpt w
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_repair_electrical_before.rpt

# CELLS BEFORE REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Pin swaps, cloning and buffer removal move loads between nets without touching a
# cell's master, which would leave stale wires, so they are left out here.
set route_hold_margin 0.05
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/route_capacity.tcl
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_worst_slacks "after repair, new nets estimated" $report_dir/route_repair.rpt a

# LEGALIZE
# Only new and resized cells may move. The rest are locked while the placer runs.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  stop "check_placement: $message"
}

# REROUTE
# The wires of every net on a new, resized or removed cell go, so that the router
# connects their pins again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    stop "repair removed $name, whose nets' wires would stay behind"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "changed cells [llength $changed], rerouted nets [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_repair.rpt

set route_args [list -output_drc $report_dir/route_repair_drc.rpt -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/route_repair_antennas.rpt
global_connect
write_checkpoint 5_3_repair

# TIMING AFTER REPAIR
source flow/extract.tcl
extract_corners 5_3_repair
report_worst_slacks "after repair and reroute, extracted" $report_dir/route_repair.rpt a
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_repair_electrical.rpt
puts [read [open $report_dir/route_repair.rpt]]
