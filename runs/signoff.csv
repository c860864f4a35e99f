name,figure,value
molokai,bench_cycles,26483
molokai,bench_ingress_gbps,487.8
molokai,bench_latency_cycles,13
molokai,cell_area_um2,9557.03
molokai,core_area_um2,35917.6
molokai,die_area_um2,36746.2
molokai,excepted_endpoints,17702
molokai,exceptions,7
molokai,hold_slack_ns,0.007598
molokai,max_delays_ns,1
molokai,period_ns,1
molokai,power_mw,97.9149
molokai,setup_slack_ns,0.089756
molokai,synth_cells,45951
molokai,timed_endpoints,86518
molokai,wire_length_um,499602
molokai_eco,bench_cycles,26303
molokai_eco,bench_ingress_gbps,487.6
molokai_eco,bench_latency_cycles,13
molokai_eco,cell_area_um2,9562.02
molokai_eco,core_area_um2,35917.6
molokai_eco,die_area_um2,36746.2
molokai_eco,excepted_endpoints,17709
molokai_eco,exceptions,7
molokai_eco,hold_slack_ns,0.007605
molokai_eco,max_delays_ns,1
molokai_eco,period_ns,1
molokai_eco,power_mw,97.9887
molokai_eco,setup_slack_ns,0.088072
molokai_eco,synth_cells,46093
molokai_eco,timed_endpoints,86557
molokai_eco,wire_length_um,500429
molokai_metal_eco,bench_cycles,26303
molokai_metal_eco,bench_ingress_gbps,487.6
molokai_metal_eco,bench_latency_cycles,13
molokai_metal_eco,cell_area_um2,9562.02
molokai_metal_eco,core_area_um2,35917.6
molokai_metal_eco,die_area_um2,36746.2
molokai_metal_eco,excepted_endpoints,17719
molokai_metal_eco,exceptions,7
molokai_metal_eco,hold_slack_ns,0.007605
molokai_metal_eco,max_delays_ns,1
molokai_metal_eco,period_ns,1
molokai_metal_eco,power_mw,98.0044
molokai_metal_eco,setup_slack_ns,0.085856
molokai_metal_eco,synth_cells,46312
molokai_metal_eco,timed_endpoints,86609
molokai_metal_eco,wire_length_um,501888
