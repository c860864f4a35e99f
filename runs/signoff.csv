name,figure,value
molokai,bench_cycles,26483
molokai,bench_ingress_gbps,487.8
molokai,bench_latency_cycles,13
molokai,cell_area_um2,9523.6
molokai,core_area_um2,35917.6
molokai,die_area_um2,36746.2
molokai,excepted_endpoints,17717
molokai,exceptions,7
molokai,hold_slack_ns,0.007178
molokai,max_delays_ns,1
molokai,period_ns,1
molokai,power_mw,57.6954
molokai,setup_slack_ns,0.132567
molokai,synth_cells,45730
molokai,timed_endpoints,86563
molokai,wire_length_um,507431
molokai_eco,bench_cycles,26303
molokai_eco,bench_ingress_gbps,487.6
molokai_eco,bench_latency_cycles,13
molokai_eco,cell_area_um2,9528.5
molokai_eco,core_area_um2,35917.6
molokai_eco,die_area_um2,36746.2
molokai_eco,excepted_endpoints,17724
molokai_eco,exceptions,7
molokai_eco,hold_slack_ns,0.0073
molokai_eco,max_delays_ns,1
molokai_eco,period_ns,1
molokai_eco,power_mw,57.7737
molokai_eco,setup_slack_ns,0.132183
molokai_eco,synth_cells,45630
molokai_eco,timed_endpoints,86602
molokai_eco,wire_length_um,508231
molokai_fast,bench_cycles,28277
molokai_fast,bench_ingress_gbps,487.4
molokai_fast,bench_latency_cycles,13
molokai_fast,cell_area_um2,9555.99
molokai_fast,core_area_um2,35917.6
molokai_fast,die_area_um2,36746.2
molokai_fast,excepted_endpoints,17734
molokai_fast,exceptions,7
molokai_fast,hold_slack_ns,0.006843
molokai_fast,max_delays_ns,0.833
molokai_fast,period_ns,0.833
molokai_fast,power_mw,61.8223
molokai_fast,setup_slack_ns,0.042554
molokai_fast,synth_cells,47127
molokai_fast,timed_endpoints,86654
molokai_fast,wire_length_um,497819
molokai_metal_eco,bench_cycles,26303
molokai_metal_eco,bench_ingress_gbps,487.6
molokai_metal_eco,bench_latency_cycles,13
molokai_metal_eco,cell_area_um2,9528.5
molokai_metal_eco,core_area_um2,35917.6
molokai_metal_eco,die_area_um2,36746.2
molokai_metal_eco,excepted_endpoints,17734
molokai_metal_eco,exceptions,7
molokai_metal_eco,hold_slack_ns,0.007255
molokai_metal_eco,max_delays_ns,1
molokai_metal_eco,period_ns,1
molokai_metal_eco,power_mw,57.7916
molokai_metal_eco,setup_slack_ns,0.131351
molokai_metal_eco,synth_cells,45969
molokai_metal_eco,timed_endpoints,86654
molokai_metal_eco,wire_length_um,509586
