name,figure,value
ulr_rx,bench_symbol_cycles,26669
ulr_rx,cell_area_um2,697074
ulr_rx,core_area_um2,4.28227e+06
ulr_rx,die_area_um2,4.46719e+06
ulr_rx,excepted_endpoints,141
ulr_rx,exceptions,13
ulr_rx,hold_slack_ns,0.036882
ulr_rx,max_delays_ns,8.333
ulr_rx,period_ns,8.333
ulr_rx,power_mw,41.4631
ulr_rx,setup_slack_ns,0.2507
ulr_rx,synth_cells,34076
ulr_rx,timed_endpoints,22081
ulr_rx,wire_length_um,4.14501e+06
