name,figure,value
dpp_chip,bench_link_util_pct,100
dpp_chip,bench_window_end_ns,280380
dpp_chip,bench_window_start_ns,30360
dpp_chip,cell_area_um2,649321
dpp_chip,core_area_um2,2.97107e+06
dpp_chip,die_area_um2,6.02212e+06
dpp_chip,excepted_endpoints,348
dpp_chip,exceptions,14
dpp_chip,hold_slack_ns,0.090197
dpp_chip,max_delays_ns,8.333
dpp_chip,period_ns,8.333
dpp_chip,power_mw,37.647
dpp_chip,setup_slack_ns,0.244075
dpp_chip,synth_cells,22452
dpp_chip,timed_endpoints,36769
dpp_chip,wire_length_um,2.23045e+06
dpp_chip_keepout,bench_link_util_pct,100
dpp_chip_keepout,bench_window_end_ns,280380
dpp_chip_keepout,bench_window_start_ns,30360
dpp_chip_keepout,cell_area_um2,649321
dpp_chip_keepout,core_area_um2,2.97107e+06
dpp_chip_keepout,die_area_um2,6.02212e+06
dpp_chip_keepout,excepted_endpoints,348
dpp_chip_keepout,exceptions,14
dpp_chip_keepout,hold_slack_ns,0.090197
dpp_chip_keepout,max_delays_ns,8.333
dpp_chip_keepout,period_ns,8.333
dpp_chip_keepout,power_mw,37.6478
dpp_chip_keepout,setup_slack_ns,0.244075
dpp_chip_keepout,synth_cells,22452
dpp_chip_keepout,timed_endpoints,36769
dpp_chip_keepout,wire_length_um,2.23078e+06
