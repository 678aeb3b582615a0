name,figure,value
dubhe_cpe,bench_carriers_per_cycle,1
dubhe_cpe,bench_latency_cycles,45
dubhe_cpe,cell_area_um2,733284
dubhe_cpe,core_area_um2,5.97655e+06
dubhe_cpe,die_area_um2,6.19014e+06
dubhe_cpe,excepted_endpoints,0
dubhe_cpe,exceptions,4
dubhe_cpe,hold_slack_ns,0.003967
dubhe_cpe,period_ns,9.943
dubhe_cpe,power_mw,27.5252
dubhe_cpe,setup_slack_ns,0.416144
dubhe_cpe,synth_cells,41514
dubhe_cpe,timed_endpoints,23162
dubhe_cpe,wire_length_um,2.59836e+06
