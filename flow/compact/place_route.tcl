source flow/settings.tcl

# A global route of the placed design, to judge a floorplan before the clock tree:
# overflow by layer, the congestion report and placed timing on route estimates.
read_checkpoint 3_place
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/routing.tcl
set_route_capacity
pin_access
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $report_dir/place_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slacks "placed design on global route" $report_dir/place_route_timing.rpt w
report_timing_by_unit slow $report_dir/place_route_units.rpt
puts [read [open $report_dir/place_route_timing.rpt]]

# HEAT MAP
# The router's congestion map of the same run, drawn by the GUI when one is there.
if {[info exists ::env(HEATMAP)] && [ord::openroad_gui_compiled]} {
  gui::show "" false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::save_image $::env(HEATMAP)
}
