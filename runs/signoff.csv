name,figure,value
dpp_chip,bench_link_util_pct,100
dpp_chip,bench_window_end_ns,280380
dpp_chip,bench_window_start_ns,30360
dpp_chip,cell_area_um2,652291
dpp_chip,core_area_um2,2.97107e+06
dpp_chip,die_area_um2,6.02212e+06
dpp_chip,excepted_endpoints,368
dpp_chip,exceptions,14
dpp_chip,hold_slack_ns,0.046586
dpp_chip,max_delays_ns,8.333
dpp_chip,period_ns,8.333
dpp_chip,power_mw,37.6514
dpp_chip,setup_slack_ns,0.416152
dpp_chip,synth_cells,22557
dpp_chip,timed_endpoints,36943
dpp_chip,wire_length_um,2.14424e+06
dpp_chip_1_4_1,bench_link_util_pct,100
dpp_chip_1_4_1,bench_window_end_ns,280380
dpp_chip_1_4_1,bench_window_start_ns,30360
dpp_chip_1_4_1,cell_area_um2,652291
dpp_chip_1_4_1,core_area_um2,2.97107e+06
dpp_chip_1_4_1,die_area_um2,6.02212e+06
dpp_chip_1_4_1,excepted_endpoints,368
dpp_chip_1_4_1,exceptions,14
dpp_chip_1_4_1,hold_slack_ns,0.048044
dpp_chip_1_4_1,max_delays_ns,8.333
dpp_chip_1_4_1,period_ns,8.333
dpp_chip_1_4_1,power_mw,37.653
dpp_chip_1_4_1,setup_slack_ns,0.416152
dpp_chip_1_4_1,synth_cells,22670
dpp_chip_1_4_1,timed_endpoints,36943
dpp_chip_1_4_1,wire_length_um,2.15281e+06
