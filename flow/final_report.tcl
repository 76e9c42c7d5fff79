source flow/settings.tcl
source flow/clock_report.tcl

# A mode's reference pins die with its constraints, and OpenSTA then crashes, so each
# mode is reported in a session of its own. The func session extracts.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_checkpoint 6_final
set ::clock_tree_built 1
read_constraints $mode
set block [ord::get_db_block]

# PARASITICS
source flow/extract.tcl
if {$mode eq "func"} {
  extract_corners 6_final
} else {
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/6_final_$corner.spef
  }
}
if {$mode eq "shift"} {
  report_worst_slacks "shift mode, routed, extracted" $report_dir/final_timing.rpt a
  exit
}

# TIMING
report_worst_slacks "func mode, routed, extracted" $report_dir/final_timing.rpt w
report_timing_by_unit slow $report_dir/final_setup_units.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $report_dir/final_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $report_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_tree $report_dir/final_clock_tree.rpt

# DESIGN
set cell_area 0.0
set cells 0
set dbu [$block getDbUnitsPerMicron]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  foreach {kind pattern} {hold {^hold} clock {^(clkbuf|delaybuf|clkload|clk_feed|chan_clk_feed|.*_sram_clock)} antenna {^ANTENNA}} {
    if {[regexp $pattern [$inst getName]]} { dict incr counts $kind }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area [odb::dbDoubleProperty_find $block flow_macro_area]
set out [open $report_dir/final_design.rpt w]
puts $out [format "%-28s %12d" "standard cells, no fill" $cells]
puts $out [format "%-28s %12.1f um2" "standard-cell area" $cell_area]
puts $out [format "%-28s %12.1f um2" "core area" $core_area]
puts $out [format "%-28s %12.1f %%" "utilization with macros" [expr {100.0 * ($cell_area + [$macro_area getValue]) / $core_area}]]
dict for {kind count} $counts {
  puts $out [format "%-28s %12d" "$kind cells" $count]
}
puts $out [format "%-28s %12d" "antenna violations" [check_antennas -report_file $report_dir/final_antennas.rpt]]
close $out
puts [read [open $report_dir/final_timing.rpt]]
puts [read [open $report_dir/final_design.rpt]]
