name,figure,value
dtrig_port,bench_lost_pixels,0
dtrig_port,cell_area_um2,4267.81
dtrig_port,core_area_um2,6490.58
dtrig_port,die_area_um2,6865.58
dtrig_port,excepted_endpoints,278
dtrig_port,exceptions,17
dtrig_port,hold_slack_ns,0.010057
dtrig_port,max_delays_ns,2.8889
dtrig_port,period_ns,0.8889
dtrig_port,power_mw,8.35201
dtrig_port,setup_slack_ns,0.157649
dtrig_port,synth_cells,24744
dtrig_port,timed_endpoints,18993
dtrig_port,wire_length_um,115397
dtrig_port_1250,bench_lost_pixels,0
dtrig_port_1250,cell_area_um2,4267.81
dtrig_port_1250,core_area_um2,6490.58
dtrig_port_1250,die_area_um2,6865.58
dtrig_port_1250,excepted_endpoints,278
dtrig_port_1250,exceptions,17
dtrig_port_1250,hold_slack_ns,0.010057
dtrig_port_1250,max_delays_ns,2.8
dtrig_port_1250,period_ns,0.8
dtrig_port_1250,power_mw,9.24658
dtrig_port_1250,setup_slack_ns,0.068749
dtrig_port_1250,synth_cells,24744
dtrig_port_1250,timed_endpoints,18993
dtrig_port_1250,wire_length_um,115397
dtrig_top,bench_compare_cycles,256
dtrig_top,bench_lost_pixels,0
dtrig_top,bench_trigger_latency_cycles,7
dtrig_top,cell_area_um2,9345.31
dtrig_top,core_area_um2,125967
dtrig_top,die_area_um2,126780
dtrig_top,excepted_endpoints,924
dtrig_top,exceptions,19
dtrig_top,hold_slack_ns,0.006969
dtrig_top,max_delays_ns,2.8889
dtrig_top,period_ns,0.8889
dtrig_top,power_mw,128.161
dtrig_top,setup_slack_ns,0.156813
dtrig_top,synth_cells,44627
dtrig_top,timed_endpoints,37993
dtrig_top,wire_length_um,1.09276e+06
dtrig_top_1250,bench_compare_cycles,256
dtrig_top_1250,bench_lost_pixels,0
dtrig_top_1250,bench_trigger_latency_cycles,7
dtrig_top_1250,cell_area_um2,9345.31
dtrig_top_1250,core_area_um2,125967
dtrig_top_1250,die_area_um2,126780
dtrig_top_1250,excepted_endpoints,924
dtrig_top_1250,exceptions,19
dtrig_top_1250,hold_slack_ns,0.006969
dtrig_top_1250,max_delays_ns,2.8
dtrig_top_1250,period_ns,0.8
dtrig_top_1250,power_mw,135.79
dtrig_top_1250,setup_slack_ns,0.067913
dtrig_top_1250,synth_cells,44627
dtrig_top_1250,timed_endpoints,37993
dtrig_top_1250,wire_length_um,1.09276e+06
