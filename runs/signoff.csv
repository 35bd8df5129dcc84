name,figure,value
dpp_chip,bench_link_util_pct,100
dpp_chip,bench_window_end_ns,280380
dpp_chip,bench_window_start_ns,30360
dpp_chip,cell_area_um2,645500
dpp_chip,core_area_um2,2.97107e+06
dpp_chip,die_area_um2,6.02212e+06
dpp_chip,excepted_endpoints,368
dpp_chip,exceptions,14
dpp_chip,hold_slack_ns,0.082153
dpp_chip,max_delays_ns,8.333
dpp_chip,period_ns,8.333
dpp_chip,power_mw,37.0144
dpp_chip,setup_slack_ns,0.417909
dpp_chip,synth_cells,22589
dpp_chip,timed_endpoints,36943
dpp_chip,wire_length_um,2.13911e+06
