source flow/settings.tcl

read_checkpoint 5_1_grt
if {![grt::have_routes]} {
  stop "5_1_grt holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTING
set route_args [list -output_drc $report_dir/detail_route_drc.rpt -output_maze $flow_dir/detail_route_maze.log \
  -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1]
source flow/routing.tcl
route_with_antennas $route_args $report_dir/detail_route_antennas.rpt

global_connect
write_checkpoint 5_2_route
