name,figure,value
hussar_eca,bench_cycles,6358
hussar_eca,bench_latency_cycles,37
hussar_eca,bench_line_cycles,257
hussar_eca,bench_window_coils,3
hussar_eca,cell_area_um2,744887
hussar_eca,core_area_um2,2.48944e+06
hussar_eca,die_area_um2,2.56301e+06
hussar_eca,excepted_endpoints,1526
hussar_eca,exceptions,8
hussar_eca,hold_slack_ns,0.113144
hussar_eca,latency_over_bound,-11
hussar_eca,latency_spread,0
hussar_eca,max_delays_ns,23.5
hussar_eca,period_ns,7.14
hussar_eca,power_mw,85.2824
hussar_eca,setup_slack_ns,0.722359
hussar_eca,synth_cells,33072
hussar_eca,timed_endpoints,28910
hussar_eca,wire_length_um,2.48855e+06
