name,figure,value
mnav,bench_estimate_latency_cycles,11079
mnav,bench_idle_end_ns,77496
mnav,bench_idle_start_ns,41356
mnav,bench_lag_lanes,6
mnav,cell_area_um2,544216
mnav,core_area_um2,4.38991e+06
mnav,die_area_um2,4.48081e+06
mnav,estimate_latency_excess_cycles,-1421
mnav,excepted_endpoints,7112
mnav,exceptions,16
mnav,hold_slack_ns,0.134486
mnav,max_delays_ns,11.764
mnav,period_ns,11.764
mnav,power_mw,72.2262
mnav,setup_slack_ns,0.80969
mnav,synth_cells,40118
mnav,timed_endpoints,39162
mnav,wire_length_um,4.34028e+06
mnav_narrow,bench_estimate_latency_cycles,11079
mnav_narrow,bench_idle_end_ns,77496
mnav_narrow,bench_idle_start_ns,41356
mnav_narrow,bench_lag_lanes,6
mnav_narrow,cell_area_um2,546470
mnav_narrow,core_area_um2,4.15145e+06
mnav_narrow,die_area_um2,4.23932e+06
mnav_narrow,estimate_latency_excess_cycles,-1421
mnav_narrow,excepted_endpoints,7112
mnav_narrow,exceptions,16
mnav_narrow,hold_slack_ns,0.105054
mnav_narrow,max_delays_ns,11.764
mnav_narrow,period_ns,11.764
mnav_narrow,power_mw,71.8517
mnav_narrow,setup_slack_ns,0.42405
mnav_narrow,synth_cells,40118
mnav_narrow,timed_endpoints,39162
mnav_narrow,wire_length_um,4.18968e+06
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
