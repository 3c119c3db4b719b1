name,figure,value
hussar_eca,bench_cycles,6358
hussar_eca,bench_latency_cycles,37
hussar_eca,bench_line_cycles,257
hussar_eca,bench_window_coils,3
hussar_eca,cell_area_um2,764595
hussar_eca,core_area_um2,2.4906e+06
hussar_eca,die_area_um2,2.57191e+06
hussar_eca,die_aspect,2
hussar_eca,excepted_endpoints,1804
hussar_eca,exceptions,7
hussar_eca,hold_slack_ns,0.101734
hussar_eca,latency_over_bound,-11
hussar_eca,latency_spread,0
hussar_eca,max_delays_ns,23.5
hussar_eca,period_ns,7.14
hussar_eca,power_mw,93.8531
hussar_eca,setup_slack_ns,0.666859
hussar_eca,synth_cells,32655
hussar_eca,timed_endpoints,35278
hussar_eca,wire_length_um,2.44533e+06
hussar_eca_166,bench_cycles,6361
hussar_eca_166,bench_latency_cycles,40
hussar_eca_166,bench_line_cycles,257
hussar_eca_166,bench_window_coils,3
hussar_eca_166,cell_area_um2,794417
hussar_eca_166,core_area_um2,2.4906e+06
hussar_eca_166,die_area_um2,2.57191e+06
hussar_eca_166,die_aspect,2
hussar_eca_166,excepted_endpoints,1814
hussar_eca_166,exceptions,7
hussar_eca_166,hold_slack_ns,0.107926
hussar_eca_166,latency_over_bound,-8
hussar_eca_166,latency_spread,0
hussar_eca_166,max_delays_ns,23.5
hussar_eca_166,period_ns,6
hussar_eca_166,power_mw,111.413
hussar_eca_166,setup_slack_ns,0.393644
hussar_eca_166,synth_cells,32918
hussar_eca_166,timed_endpoints,37388
hussar_eca_166,wire_length_um,2.53553e+06
hussar_eca_c128,bench_cycles,11798
hussar_eca_c128,bench_latency_cycles,37
hussar_eca_c128,bench_line_cycles,513
hussar_eca_c128,bench_window_coils,3
hussar_eca_c128,cell_area_um2,822458
hussar_eca_c128,core_area_um2,3.3862e+06
hussar_eca_c128,die_area_um2,3.46076e+06
hussar_eca_c128,die_aspect,2
hussar_eca_c128,excepted_endpoints,2986
hussar_eca_c128,exceptions,7
hussar_eca_c128,hold_slack_ns,0.100847
hussar_eca_c128,latency_over_bound,-11
hussar_eca_c128,latency_spread,0
hussar_eca_c128,max_delays_ns,23.5
hussar_eca_c128,period_ns,7.14
hussar_eca_c128,power_mw,107.176
hussar_eca_c128,setup_slack_ns,0.539135
hussar_eca_c128,synth_cells,34716
hussar_eca_c128,timed_endpoints,39642
hussar_eca_c128,wire_length_um,2.56739e+06
hussar_eca_eco1,bench_cycles,6358
hussar_eca_eco1,bench_latency_cycles,37
hussar_eca_eco1,bench_line_cycles,257
hussar_eca_eco1,bench_window_coils,3
hussar_eca_eco1,cell_area_um2,749922
hussar_eca_eco1,core_area_um2,2.4906e+06
hussar_eca_eco1,die_area_um2,2.57191e+06
hussar_eca_eco1,die_aspect,2
hussar_eca_eco1,excepted_endpoints,1804
hussar_eca_eco1,exceptions,8
hussar_eca_eco1,hold_slack_ns,0.096375
hussar_eca_eco1,latency_over_bound,-11
hussar_eca_eco1,latency_spread,0
hussar_eca_eco1,max_delays_ns,23.5
hussar_eca_eco1,period_ns,7.14
hussar_eca_eco1,power_mw,89.6132
hussar_eca_eco1,setup_slack_ns,0.933528
hussar_eca_eco1,synth_cells,32395
hussar_eca_eco1,timed_endpoints,27646
hussar_eca_eco1,wire_length_um,2.51871e+06
hussar_eca_eco2,bench_cycles,6358
hussar_eca_eco2,bench_latency_cycles,37
hussar_eca_eco2,bench_line_cycles,257
hussar_eca_eco2,bench_window_coils,3
hussar_eca_eco2,cell_area_um2,752163
hussar_eca_eco2,core_area_um2,2.4906e+06
hussar_eca_eco2,die_area_um2,2.57191e+06
hussar_eca_eco2,die_aspect,2
hussar_eca_eco2,excepted_endpoints,1816
hussar_eca_eco2,exceptions,8
hussar_eca_eco2,hold_slack_ns,0.097027
hussar_eca_eco2,latency_over_bound,-11
hussar_eca_eco2,latency_spread,0
hussar_eca_eco2,max_delays_ns,23.5
hussar_eca_eco2,period_ns,7.14
hussar_eca_eco2,power_mw,89.7571
hussar_eca_eco2,setup_slack_ns,0.288236
hussar_eca_eco2,synth_cells,32591
hussar_eca_eco2,timed_endpoints,27670
hussar_eca_eco2,wire_length_um,2.53153e+06
