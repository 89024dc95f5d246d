name,figure,value
rtmr_port,bench_lane_gbps,20.6267
rtmr_port,cell_area_um2,5819.9
rtmr_port,core_area_um2,10747.2
rtmr_port,die_area_um2,10786.9
rtmr_port,excepted_endpoints,928
rtmr_port,exceptions,22
rtmr_port,hold_slack_ns,0.009772
rtmr_port,max_delays_ns,0.9411
rtmr_port,period_ns,0.9411
rtmr_port,power_mw,47.3181
rtmr_port,setup_slack_ns,0.027524
rtmr_port,synth_cells,42159
rtmr_port,timed_endpoints,20046
rtmr_port,wire_length_um,195447
rtmr_port_eco,bench_lane_gbps,20.6267
rtmr_port_eco,cell_area_um2,5463.77
rtmr_port_eco,core_area_um2,10747.2
rtmr_port_eco,die_area_um2,10786.9
rtmr_port_eco,excepted_endpoints,896
rtmr_port_eco,exceptions,22
rtmr_port_eco,hold_slack_ns,0.010038
rtmr_port_eco,max_delays_ns,0.9411
rtmr_port_eco,period_ns,0.9411
rtmr_port_eco,power_mw,46.5908
rtmr_port_eco,setup_slack_ns,0.015102
rtmr_port_eco,synth_cells,39366
rtmr_port_eco,timed_endpoints,18762
rtmr_port_eco,wire_length_um,189163
rtmr_port_eco2,bench_lane_gbps,20.6267
rtmr_port_eco2,cell_area_um2,5574.47
rtmr_port_eco2,core_area_um2,10747.2
rtmr_port_eco2,die_area_um2,10786.9
rtmr_port_eco2,excepted_endpoints,896
rtmr_port_eco2,exceptions,22
rtmr_port_eco2,hold_slack_ns,0.011383
rtmr_port_eco2,max_delays_ns,0.9411
rtmr_port_eco2,period_ns,0.9411
rtmr_port_eco2,power_mw,47.0083
rtmr_port_eco2,setup_slack_ns,0.010228
rtmr_port_eco2,synth_cells,39894
rtmr_port_eco2,timed_endpoints,18826
rtmr_port_eco2,wire_length_um,198426
rtmr_top,bench_lane_gbps,20.6267
rtmr_top,cell_area_um2,5028.1
rtmr_top,core_area_um2,60179.7
rtmr_top,die_area_um2,60600.5
rtmr_top,excepted_endpoints,480
rtmr_top,exceptions,18
rtmr_top,hold_slack_ns,0.009589
rtmr_top,max_delays_ns,0.9411
rtmr_top,period_ns,0.9411
rtmr_top,power_mw,212.868
rtmr_top,setup_slack_ns,0.015203
rtmr_top,synth_cells,34587
rtmr_top,timed_endpoints,21432
rtmr_top,wire_length_um,209661
rtmr_top_eco,bench_lane_gbps,20.6267
rtmr_top_eco,cell_area_um2,5033.44
rtmr_top_eco,core_area_um2,60179.7
rtmr_top_eco,die_area_um2,60600.5
rtmr_top_eco,excepted_endpoints,480
rtmr_top_eco,exceptions,18
rtmr_top_eco,hold_slack_ns,0.007575
rtmr_top_eco,max_delays_ns,0.9411
rtmr_top_eco,period_ns,0.9411
rtmr_top_eco,power_mw,209.895
rtmr_top_eco,setup_slack_ns,0.026663
rtmr_top_eco,synth_cells,34587
rtmr_top_eco,timed_endpoints,21432
rtmr_top_eco,wire_length_um,207994
rtmr_top_eco2,bench_lane_gbps,20.6267
rtmr_top_eco2,cell_area_um2,5033.44
rtmr_top_eco2,core_area_um2,60179.7
rtmr_top_eco2,die_area_um2,60600.5
rtmr_top_eco2,excepted_endpoints,480
rtmr_top_eco2,exceptions,18
rtmr_top_eco2,hold_slack_ns,0.007575
rtmr_top_eco2,max_delays_ns,0.9411
rtmr_top_eco2,period_ns,0.9411
rtmr_top_eco2,power_mw,211.655
rtmr_top_eco2,setup_slack_ns,0.026663
rtmr_top_eco2,synth_cells,34587
rtmr_top_eco2,timed_endpoints,21432
rtmr_top_eco2,wire_length_um,207994
