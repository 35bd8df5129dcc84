name,figure,value
dpp_chip,bench_link_util_pct,100
dpp_chip,bench_window_end_ns,280380
dpp_chip,bench_window_start_ns,30360
dpp_chip,cell_area_um2,677675
dpp_chip,core_area_um2,2.97107e+06
dpp_chip,die_area_um2,6.02212e+06
dpp_chip,excepted_endpoints,812
dpp_chip,exceptions,16
dpp_chip,hold_slack_ns,0.062341
dpp_chip,max_delays_ns,8.333
dpp_chip,multicycles,3
dpp_chip,period_ns,8.333
dpp_chip,power_mw,38.2982
dpp_chip,setup_slack_ns,2.2878
dpp_chip,synth_cells,23631
dpp_chip,timed_endpoints,38632
dpp_chip,wire_length_um,2.27126e+06
dpp_chip_150,bench_link_util_pct,100
dpp_chip_150,bench_window_end_ns,225065
dpp_chip_150,bench_window_start_ns,25025
dpp_chip_150,cell_area_um2,677675
dpp_chip_150,core_area_um2,2.97107e+06
dpp_chip_150,die_area_um2,6.02212e+06
dpp_chip_150,excepted_endpoints,812
dpp_chip_150,exceptions,16
dpp_chip_150,hold_slack_ns,0.062341
dpp_chip_150,max_delays_ns,6.667
dpp_chip_150,multicycles,3
dpp_chip_150,period_ns,6.667
dpp_chip_150,power_mw,44.0786
dpp_chip_150,setup_slack_ns,0.671799
dpp_chip_150,synth_cells,23631
dpp_chip_150,timed_endpoints,38632
dpp_chip_150,wire_length_um,2.27126e+06
dpp_chip_s,bench_link_util_pct,100
dpp_chip_s,bench_window_end_ns,280380
dpp_chip_s,bench_window_start_ns,30360
dpp_chip_s,cell_area_um2,673346
dpp_chip_s,core_area_um2,2.56871e+06
dpp_chip_s,die_area_um2,5.44289e+06
dpp_chip_s,excepted_endpoints,808
dpp_chip_s,exceptions,16
dpp_chip_s,hold_slack_ns,0.035246
dpp_chip_s,max_delays_ns,8.333
dpp_chip_s,multicycles,3
dpp_chip_s,period_ns,8.333
dpp_chip_s,power_mw,38.0821
dpp_chip_s,setup_slack_ns,2.24289
dpp_chip_s,synth_cells,23576
dpp_chip_s,timed_endpoints,38512
dpp_chip_s,wire_length_um,2.16269e+06
dpp_chip_s_150,bench_link_util_pct,100
dpp_chip_s_150,bench_window_end_ns,225065
dpp_chip_s_150,bench_window_start_ns,25025
dpp_chip_s_150,cell_area_um2,673346
dpp_chip_s_150,core_area_um2,2.56871e+06
dpp_chip_s_150,die_area_um2,5.44289e+06
dpp_chip_s_150,excepted_endpoints,808
dpp_chip_s_150,exceptions,16
dpp_chip_s_150,hold_slack_ns,0.035246
dpp_chip_s_150,max_delays_ns,6.667
dpp_chip_s_150,multicycles,3
dpp_chip_s_150,period_ns,6.667
dpp_chip_s_150,power_mw,43.8357
dpp_chip_s_150,setup_slack_ns,0.626886
dpp_chip_s_150,synth_cells,23576
dpp_chip_s_150,timed_endpoints,38512
dpp_chip_s_150,wire_length_um,2.16269e+06
