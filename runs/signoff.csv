name,figure,value
hussar_eca,bench_cycles,6358
hussar_eca,bench_latency_cycles,37
hussar_eca,bench_line_cycles,257
hussar_eca,bench_window_coils,3
hussar_eca,cell_area_um2,749922
hussar_eca,core_area_um2,2.4906e+06
hussar_eca,die_area_um2,2.57191e+06
hussar_eca,die_aspect,2
hussar_eca,excepted_endpoints,1804
hussar_eca,exceptions,8
hussar_eca,hold_slack_ns,0.096392
hussar_eca,latency_over_bound,-11
hussar_eca,latency_spread,0
hussar_eca,max_delays_ns,23.5
hussar_eca,period_ns,7.14
hussar_eca,power_mw,89.6012
hussar_eca,setup_slack_ns,0.933528
hussar_eca,synth_cells,32305
hussar_eca,timed_endpoints,27646
hussar_eca,wire_length_um,2.5167e+06
