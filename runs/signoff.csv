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
dubhe_cpe-eco,bench_carriers_per_cycle,1
dubhe_cpe-eco,bench_latency_cycles,45
dubhe_cpe-eco,cell_area_um2,895432
dubhe_cpe-eco,core_area_um2,5.97655e+06
dubhe_cpe-eco,die_area_um2,6.19014e+06
dubhe_cpe-eco,excepted_endpoints,0
dubhe_cpe-eco,exceptions,4
dubhe_cpe-eco,hold_slack_ns,0.056308
dubhe_cpe-eco,period_ns,9.943
dubhe_cpe-eco,power_mw,28.1094
dubhe_cpe-eco,setup_slack_ns,0.20725
dubhe_cpe-eco,synth_cells,50001
dubhe_cpe-eco,timed_endpoints,25544
dubhe_cpe-eco,wire_length_um,3.36441e+06
