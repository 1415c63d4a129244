name,figure,value
nlc_tile,bench_latency_cycles,16
nlc_tile,bench_throughput_gsps,8.5016
nlc_tile,cell_area_um2,3492.64
nlc_tile,core_area_um2,5402.59
nlc_tile,die_area_um2,5562.91
nlc_tile,excepted_endpoints,0
nlc_tile,exceptions,1
nlc_tile,hold_slack_ns,0.005715
nlc_tile,period_ns,0.941
nlc_tile,power_mw,13.5428
nlc_tile,setup_slack_ns,0.016764
nlc_tile,synth_cells,25260
nlc_tile,timed_endpoints,11115
nlc_tile,wire_length_um,101377
nlc_top,bench_latency_cycles,16
nlc_top,bench_throughput_gsps,8.5016
nlc_top,cell_area_um2,3456.13
nlc_top,core_area_um2,57867.9
nlc_top,die_area_um2,58051.9
nlc_top,excepted_endpoints,64
nlc_top,exceptions,3
nlc_top,hold_slack_ns,0.005928
nlc_top,period_ns,0.941
nlc_top,power_mw,232.996
nlc_top,setup_slack_ns,0.016434
nlc_top,synth_cells,19819
nlc_top,timed_endpoints,29061
nlc_top,wire_length_um,527089
