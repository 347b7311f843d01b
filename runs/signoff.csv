name,figure,value
dtrig_port,bench_lost_pixels,0
dtrig_port,cell_area_um2,4333.22
dtrig_port,core_area_um2,6490.58
dtrig_port,die_area_um2,6865.58
dtrig_port,excepted_endpoints,278
dtrig_port,exceptions,17
dtrig_port,hold_slack_ns,0.009756
dtrig_port,max_delays_ns,2.8889
dtrig_port,period_ns,0.8889
dtrig_port,power_mw,8.48543
dtrig_port,setup_slack_ns,0.123608
dtrig_port,synth_cells,25313
dtrig_port,timed_endpoints,18985
dtrig_port,wire_length_um,117611
dtrig_port_1250,bench_lost_pixels,0
dtrig_port_1250,cell_area_um2,4333.22
dtrig_port_1250,core_area_um2,6490.58
dtrig_port_1250,die_area_um2,6865.58
dtrig_port_1250,excepted_endpoints,278
dtrig_port_1250,exceptions,17
dtrig_port_1250,hold_slack_ns,0.009756
dtrig_port_1250,max_delays_ns,2.8
dtrig_port_1250,period_ns,0.8
dtrig_port_1250,power_mw,9.39414
dtrig_port_1250,setup_slack_ns,0.034708
dtrig_port_1250,synth_cells,25313
dtrig_port_1250,timed_endpoints,18985
dtrig_port_1250,wire_length_um,117611
dtrig_top,bench_compare_cycles,256
dtrig_top,bench_lost_pixels,0
dtrig_top,bench_trigger_latency_cycles,7
dtrig_top,cell_area_um2,8926.04
dtrig_top,core_area_um2,125967
dtrig_top,die_area_um2,126780
dtrig_top,excepted_endpoints,940
dtrig_top,exceptions,19
dtrig_top,hold_slack_ns,0.008681
dtrig_top,max_delays_ns,2.8889
dtrig_top,period_ns,0.8889
dtrig_top,power_mw,128.586
dtrig_top,setup_slack_ns,0.123663
dtrig_top,synth_cells,44257
dtrig_top,timed_endpoints,38009
dtrig_top,wire_length_um,1.08836e+06
dtrig_top_1250,bench_compare_cycles,256
dtrig_top_1250,bench_lost_pixels,0
dtrig_top_1250,bench_trigger_latency_cycles,7
dtrig_top_1250,cell_area_um2,8926.04
dtrig_top_1250,core_area_um2,125967
dtrig_top_1250,die_area_um2,126780
dtrig_top_1250,excepted_endpoints,940
dtrig_top_1250,exceptions,19
dtrig_top_1250,hold_slack_ns,0.008681
dtrig_top_1250,max_delays_ns,2.8
dtrig_top_1250,period_ns,0.8
dtrig_top_1250,power_mw,136.333
dtrig_top_1250,setup_slack_ns,0.063923
dtrig_top_1250,synth_cells,44257
dtrig_top_1250,timed_endpoints,38009
dtrig_top_1250,wire_length_um,1.08836e+06
