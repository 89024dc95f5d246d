name,figure,value
rtmr_port,bench_lane_gbps,20.6267
rtmr_port,cell_area_um2,5197.1
rtmr_port,core_area_um2,10747.2
rtmr_port,die_area_um2,10786.9
rtmr_port,excepted_endpoints,872
rtmr_port,exceptions,22
rtmr_port,hold_slack_ns,0.010723
rtmr_port,max_delays_ns,0.9411
rtmr_port,period_ns,0.9411
rtmr_port,power_mw,45.6898
rtmr_port,setup_slack_ns,0.017091
rtmr_port,synth_cells,37782
rtmr_port,timed_endpoints,17930
rtmr_port,wire_length_um,178214
