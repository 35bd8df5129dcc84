name,figure,value
dpp_chip,bench_link_util_pct,100
dpp_chip,bench_window_end_ns,280380
dpp_chip,bench_window_start_ns,30360
dpp_chip,cell_area_um2,672081
dpp_chip,core_area_um2,2.97107e+06
dpp_chip,die_area_um2,6.02212e+06
dpp_chip,excepted_endpoints,812
dpp_chip,exceptions,16
dpp_chip,glitch_idle_pct,5
dpp_chip,glitch_std_mw,33.495
dpp_chip,glitch_two_channel_pct,27.8
dpp_chip,hold_slack_ns,0.055619
dpp_chip,idle_pct_max,6.1
dpp_chip,max_delays_ns,8.333
dpp_chip,multicycles,3
dpp_chip,period_ns,8.333
dpp_chip,power_fast_std_mw,32.807
dpp_chip,power_fast_total_mw,50.362
dpp_chip,power_mw,38.2461
dpp_chip,power_slow_std_mw,22.84
dpp_chip,power_typ_std_mw,27.227
dpp_chip,reset_paths_class_b_failing,423
dpp_chip,setup_slack_ns,2.58849
dpp_chip,synth_cells,23426
dpp_chip,timed_endpoints,38576
dpp_chip,timed_runs_failed,0
dpp_chip,timed_runs_passed,11
dpp_chip,two_channel_pct_max,30.8
dpp_chip,wire_length_um,2.22542e+06
dpp_chip_150,bench_link_util_pct,100
dpp_chip_150,bench_window_end_ns,225065
dpp_chip_150,bench_window_start_ns,25025
dpp_chip_150,cell_area_um2,672081
dpp_chip_150,core_area_um2,2.97107e+06
dpp_chip_150,die_area_um2,6.02212e+06
dpp_chip_150,em_ratio_max,0.051
dpp_chip_150,em_vdd_drop_mv,5.835
dpp_chip_150,excepted_endpoints,812
dpp_chip_150,exceptions,16
dpp_chip_150,hold_slack_ns,0.055619
dpp_chip_150,idle_pct_max,6
dpp_chip_150,max_delays_ns,6.667
dpp_chip_150,multicycles,3
dpp_chip_150,period_ns,6.667
dpp_chip_150,power_fast_std_mw,40.817
dpp_chip_150,power_fast_total_mw,58.958
dpp_chip_150,power_mw,44.4869
dpp_chip_150,power_slow_std_mw,28.414
dpp_chip_150,power_typ_std_mw,33.876
dpp_chip_150,setup_slack_ns,0.972495
dpp_chip_150,synth_cells,23426
dpp_chip_150,timed_endpoints,38576
dpp_chip_150,timed_runs_failed,1
dpp_chip_150,timed_runs_passed,11
dpp_chip_150,two_channel_pct_max,30.8
dpp_chip_150,wire_length_um,2.22542e+06
dpp_chip_s,bench_link_util_pct,100
dpp_chip_s,bench_window_end_ns,280380
dpp_chip_s,bench_window_start_ns,30360
dpp_chip_s,cell_area_um2,666088
dpp_chip_s,core_area_um2,2.56871e+06
dpp_chip_s,die_area_um2,5.44289e+06
dpp_chip_s,excepted_endpoints,812
dpp_chip_s,exceptions,16
dpp_chip_s,glitch_idle_pct,5.1
dpp_chip_s,glitch_std_mw,32.853
dpp_chip_s,glitch_two_channel_pct,28
dpp_chip_s,hold_slack_ns,0.040783
dpp_chip_s,idle_pct_max,6.4
dpp_chip_s,max_delays_ns,8.333
dpp_chip_s,multicycles,3
dpp_chip_s,period_ns,8.333
dpp_chip_s,power_fast_std_mw,32.065
dpp_chip_s,power_fast_total_mw,49.379
dpp_chip_s,power_mw,37.573
dpp_chip_s,power_slow_std_mw,22.329
dpp_chip_s,power_typ_std_mw,26.613
dpp_chip_s,reset_paths_class_b_failing,390
dpp_chip_s,setup_slack_ns,2.49101
dpp_chip_s,synth_cells,23324
dpp_chip_s,timed_endpoints,38458
dpp_chip_s,timed_runs_failed,0
dpp_chip_s,timed_runs_passed,11
dpp_chip_s,two_channel_pct_max,30.9
dpp_chip_s,wire_length_um,2.14562e+06
dpp_chip_s_150,bench_link_util_pct,100
dpp_chip_s_150,bench_window_end_ns,225065
dpp_chip_s_150,bench_window_start_ns,25025
dpp_chip_s_150,cell_area_um2,666088
dpp_chip_s_150,core_area_um2,2.56871e+06
dpp_chip_s_150,die_area_um2,5.44289e+06
dpp_chip_s_150,em_ratio_max,0.062
dpp_chip_s_150,em_vdd_drop_mv,8.835
dpp_chip_s_150,excepted_endpoints,812
dpp_chip_s_150,exceptions,16
dpp_chip_s_150,hold_slack_ns,0.040783
dpp_chip_s_150,idle_pct_max,6.2
dpp_chip_s_150,max_delays_ns,6.667
dpp_chip_s_150,multicycles,3
dpp_chip_s_150,period_ns,6.667
dpp_chip_s_150,power_fast_std_mw,39.888
dpp_chip_s_150,power_fast_total_mw,57.73
dpp_chip_s_150,power_mw,43.6555
dpp_chip_s_150,power_slow_std_mw,27.773
dpp_chip_s_150,power_typ_std_mw,33.106
dpp_chip_s_150,setup_slack_ns,0.875013
dpp_chip_s_150,synth_cells,23324
dpp_chip_s_150,timed_endpoints,38458
dpp_chip_s_150,timed_runs_failed,0
dpp_chip_s_150,timed_runs_passed,12
dpp_chip_s_150,two_channel_pct_max,30.9
dpp_chip_s_150,wire_length_um,2.14562e+06
