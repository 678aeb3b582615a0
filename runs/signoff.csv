name,figure,value
dubhe_cpe,bench_carriers_per_cycle,1
dubhe_cpe,bench_latency_cycles,44
dubhe_cpe,cell_area_um2,1.13999e+06
dubhe_cpe,core_area_um2,6.99068e+06
dubhe_cpe,die_area_um2,7.2146e+06
dubhe_cpe,excepted_endpoints,0
dubhe_cpe,exceptions,4
dubhe_cpe,hold_slack_ns,0.037553
dubhe_cpe,period_ns,9.943
dubhe_cpe,power_mw,34.6936
dubhe_cpe,setup_slack_ns,0.420973
dubhe_cpe,synth_cells,71948
dubhe_cpe,timed_endpoints,31686
dubhe_cpe,wire_length_um,3.96232e+06
