source flow/settings.tcl

# A global route of the placed design, to judge a floorplan before the clock tree:
# overflow by layer, the congestion report and placed timing on route estimates.
# CHECKPOINT names another stage's database to route the same way (4_3_repair, say,
# to see the clock tree's share of the demand); ITERATIONS bounds the router's work.
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "3_place"}]
set iterations [expr {[info exists ::env(ITERATIONS)] ? $::env(ITERATIONS) : 50}]
read_checkpoint $checkpoint
if {[string match 4_* $checkpoint]} {
  # After the tree, as the global-route stage reads it.
  set ::clock_tree_built 1
  foreach port {clk chan_clk} {
    [[[ord::get_db_block] findBTerm $port] getNet] setNonDefaultRule NULL
  }
}
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/routing.tcl
set_route_capacity
pin_access
global_route -allow_congestion -congestion_iterations $iterations -congestion_report_file $report_dir/${checkpoint}_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slacks "$checkpoint on global route" $report_dir/${checkpoint}_route_timing.rpt w
report_timing_by_unit slow $report_dir/${checkpoint}_route_units.rpt
puts [read [open $report_dir/${checkpoint}_route_timing.rpt]]

# HEAT MAP
# The router's congestion map of the same run, drawn by the GUI when one is there.
if {[info exists ::env(HEATMAP)] && [ord::openroad_gui_compiled]} {
  gui::show "" false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::save_image $::env(HEATMAP)
}
