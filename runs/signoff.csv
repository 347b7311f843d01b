name,figure,value
dtrig_port,bench_lost_pixels,0
dtrig_port,cell_area_um2,4258.1
dtrig_port,core_area_um2,6490.58
dtrig_port,die_area_um2,6865.58
dtrig_port,excepted_endpoints,276
dtrig_port,exceptions,19
dtrig_port,hold_slack_ns,0.009996
dtrig_port,max_delays_ns,2.8889
dtrig_port,period_ns,0.8889
dtrig_port,power_mw,8.33421
dtrig_port,setup_slack_ns,0.044059
dtrig_port,synth_cells,24452
dtrig_port,timed_endpoints,18993
dtrig_port,wire_length_um,113801
dtrig_top,bench_compare_cycles,256
dtrig_top,bench_lost_pixels,0
dtrig_top,bench_trigger_latency_cycles,7
dtrig_top,cell_area_um2,9033.55
dtrig_top,core_area_um2,125967
dtrig_top,die_area_um2,126780
dtrig_top,excepted_endpoints,874
dtrig_top,exceptions,18
dtrig_top,hold_slack_ns,0.005943
dtrig_top,max_delays_ns,2.8889
dtrig_top,period_ns,0.8889
dtrig_top,power_mw,127.201
dtrig_top,setup_slack_ns,0.089048
dtrig_top,synth_cells,44571
dtrig_top,timed_endpoints,37990
dtrig_top,wire_length_um,1.15693e+06
dtrig_top_eco,bench_compare_cycles,256
dtrig_top_eco,bench_lost_pixels,0
dtrig_top_eco,bench_trigger_latency_cycles,7
dtrig_top_eco,cell_area_um2,9033.55
dtrig_top_eco,core_area_um2,125967
dtrig_top_eco,die_area_um2,126780
dtrig_top_eco,excepted_endpoints,876
dtrig_top_eco,exceptions,18
dtrig_top_eco,hold_slack_ns,0.005943
dtrig_top_eco,max_delays_ns,2.8889
dtrig_top_eco,period_ns,0.8889
dtrig_top_eco,power_mw,127.201
dtrig_top_eco,setup_slack_ns,0.08905
dtrig_top_eco,synth_cells,44674
dtrig_top_eco,timed_endpoints,37993
dtrig_top_eco,wire_length_um,1.1572e+06
