source flow/settings.tcl

read_checkpoint 5_1_grt
if {![grt::have_routes]} {
  stop "5_1_grt holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTING
set route_args [list -output_drc $report_dir/detail_route_drc.rpt -output_maze $flow_dir/detail_route_maze.log \
  -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round reroutes the touched nets from the router's first pass. One round left 18
# nets, so up to three are run.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/detail_route_antennas.rpt

global_connect
write_checkpoint 5_2_route
