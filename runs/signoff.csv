name,figure,value
ulr_rx,bench_symbol_cycles,26669
ulr_rx,cell_area_um2,709770
ulr_rx,core_area_um2,4.28227e+06
ulr_rx,die_area_um2,4.46719e+06
ulr_rx,excepted_endpoints,141
ulr_rx,exceptions,13
ulr_rx,hold_slack_ns,0.039534
ulr_rx,max_delays_ns,8.333
ulr_rx,period_ns,8.333
ulr_rx,power_mw,42.0285
ulr_rx,setup_slack_ns,0.121967
ulr_rx,synth_cells,34574
ulr_rx,timed_endpoints,22568
ulr_rx,wire_length_um,4.17518e+06
ulr_rx-eco1,bench_symbol_cycles,26669
ulr_rx-eco1,cell_area_um2,711675
ulr_rx-eco1,core_area_um2,4.28227e+06
ulr_rx-eco1,die_area_um2,4.46719e+06
ulr_rx-eco1,excepted_endpoints,141
ulr_rx-eco1,exceptions,13
ulr_rx-eco1,hold_slack_ns,0.040262
ulr_rx-eco1,max_delays_ns,8.333
ulr_rx-eco1,period_ns,8.333
ulr_rx-eco1,power_mw,42.1287
ulr_rx-eco1,setup_slack_ns,0.121634
ulr_rx-eco1,synth_cells,34716
ulr_rx-eco1,timed_endpoints,22603
ulr_rx-eco1,wire_length_um,4.21453e+06
ulr_rx-eco2,bench_symbol_cycles,26669
ulr_rx-eco2,cell_area_um2,712459
ulr_rx-eco2,core_area_um2,4.28227e+06
ulr_rx-eco2,die_area_um2,4.46719e+06
ulr_rx-eco2,excepted_endpoints,141
ulr_rx-eco2,exceptions,13
ulr_rx-eco2,hold_slack_ns,0.04039
ulr_rx-eco2,max_delays_ns,8.333
ulr_rx-eco2,period_ns,8.333
ulr_rx-eco2,power_mw,42.1384
ulr_rx-eco2,setup_slack_ns,0.121005
ulr_rx-eco2,synth_cells,34787
ulr_rx-eco2,timed_endpoints,22613
ulr_rx-eco2,wire_length_um,4.22224e+06
