name,figure,value
mnav_trial,bench_estimate_latency_cycles,11079
mnav_trial,bench_idle_end_ns,77472
mnav_trial,bench_idle_start_ns,41332
mnav_trial,bench_lag_lanes,6
mnav_trial,cell_area_um2,553830
mnav_trial,core_area_um2,4.44951e+06
mnav_trial,die_area_um2,4.54103e+06
mnav_trial,estimate_latency_excess_cycles,-1421
mnav_trial,excepted_endpoints,6916
mnav_trial,exceptions,16
mnav_trial,hold_slack_ns,0.125772
mnav_trial,max_delays_ns,11.764
mnav_trial,period_ns,11.764
mnav_trial,power_mw,73.1384
mnav_trial,setup_slack_ns,0.753751
mnav_trial,synth_cells,41697
mnav_trial,timed_endpoints,38815
mnav_trial,wire_length_um,4.54788e+06
