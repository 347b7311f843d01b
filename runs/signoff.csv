name,figure,value
dtrig_port,bench_lost_pixels,0
dtrig_port,cell_area_um2,4245.36
dtrig_port,core_area_um2,6490.58
dtrig_port,die_area_um2,6865.58
dtrig_port,excepted_endpoints,276
dtrig_port,exceptions,19
dtrig_port,hold_slack_ns,0.009284
dtrig_port,max_delays_ns,2.8889
dtrig_port,period_ns,0.8889
dtrig_port,power_mw,8.3438
dtrig_port,setup_slack_ns,0.052135
dtrig_port,synth_cells,24452
dtrig_port,timed_endpoints,18993
dtrig_port,wire_length_um,113708
