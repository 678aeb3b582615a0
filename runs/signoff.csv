name,figure,value
dubhe_cpe,bench_carriers_per_cycle,1
dubhe_cpe,bench_latency_cycles,45
dubhe_cpe,cell_area_um2,878821
dubhe_cpe,core_area_um2,5.97655e+06
dubhe_cpe,die_area_um2,6.19014e+06
dubhe_cpe,excepted_endpoints,0
dubhe_cpe,exceptions,4
dubhe_cpe,hold_slack_ns,0.097833
dubhe_cpe,period_ns,7.954
dubhe_cpe,power_mw,29.4418
dubhe_cpe,setup_slack_ns,0.341862
dubhe_cpe,synth_cells,47763
dubhe_cpe,timed_endpoints,27246
dubhe_cpe,wire_length_um,3.14818e+06
dubhe_cpe-eco,bench_carriers_per_cycle,1
dubhe_cpe-eco,bench_latency_cycles,45
dubhe_cpe-eco,cell_area_um2,814898
dubhe_cpe-eco,core_area_um2,5.97655e+06
dubhe_cpe-eco,die_area_um2,6.19014e+06
dubhe_cpe-eco,excepted_endpoints,0
dubhe_cpe-eco,exceptions,4
dubhe_cpe-eco,hold_slack_ns,0.10481
dubhe_cpe-eco,period_ns,9.943
dubhe_cpe-eco,power_mw,28.0703
dubhe_cpe-eco,setup_slack_ns,1.05161
dubhe_cpe-eco,synth_cells,45749
dubhe_cpe-eco,timed_endpoints,24946
dubhe_cpe-eco,wire_length_um,2.92103e+06
