name,figure,value
detector,bench_latency_cycles,208
detector,bench_throughput_mbps,8403.4
detector,cell_area_um2,1322.36
detector,core_area_um2,66011.1
detector,die_area_um2,68825.2
detector,excepted_endpoints,260
detector,exceptions,10
detector,hold_slack_ns,0.01044
detector,max_delays_ns,18.952
detector,period_ns,0.952
detector,power_mw,237.645
detector,setup_slack_ns,0.01958
detector,synth_cells,5284
detector,timed_endpoints,7616
detector,wire_length_um,85742.2
detector_1100,bench_latency_cycles,208
detector_1100,bench_throughput_mbps,8123.9
detector_1100,cell_area_um2,1327.32
detector_1100,core_area_um2,66011.1
detector_1100,die_area_um2,68825.2
detector_1100,excepted_endpoints,260
detector_1100,exceptions,10
detector_1100,hold_slack_ns,0.009871
detector_1100,max_delays_ns,18.909
detector_1100,period_ns,0.909
detector_1100,power_mw,247.086
detector_1100,setup_slack_ns,0.046734
detector_1100,synth_cells,5283
detector_1100,timed_endpoints,7616
detector_1100,wire_length_um,87141.1
detector_1100b,bench_latency_cycles,208
detector_1100b,bench_throughput_mbps,8800.9
detector_1100b,cell_area_um2,1328.14
detector_1100b,core_area_um2,66011.1
detector_1100b,die_area_um2,68825.2
detector_1100b,eco_top_cells,6
detector_1100b,eco_top_moved,0
detector_1100b,excepted_endpoints,260
detector_1100b,exceptions,10
detector_1100b,hold_slack_ns,0.009871
detector_1100b,max_delays_ns,18.909
detector_1100b,period_ns,0.909
detector_1100b,power_mw,247.206
detector_1100b,setup_slack_ns,0.046734
detector_1100b,synth_cells,5304
detector_1100b,timed_endpoints,7616
detector_1100b,wire_length_um,87167.4
detector_compact,bench_latency_cycles,208
detector_compact,bench_throughput_mbps,8403.4
detector_compact,cell_area_um2,1319.46
detector_compact,core_area_um2,59210.4
detector_compact,die_area_um2,61877
detector_compact,excepted_endpoints,260
detector_compact,exceptions,10
detector_compact,hold_slack_ns,0.009791
detector_compact,max_delays_ns,18.952
detector_compact,period_ns,0.952
detector_compact,power_mw,237.093
detector_compact,setup_slack_ns,0.010293
detector_compact,synth_cells,5277
detector_compact,timed_endpoints,7616
detector_compact,wire_length_um,79638.4
detector_eco,bench_latency_cycles,208
detector_eco,bench_throughput_mbps,8403.4
detector_eco,cell_area_um2,1322.36
detector_eco,core_area_um2,66011.1
detector_eco,die_area_um2,68825.2
detector_eco,eco_top_instances,0
detector_eco,excepted_endpoints,260
detector_eco,exceptions,10
detector_eco,hold_slack_ns,0.01044
detector_eco,max_delays_ns,18.952
detector_eco,period_ns,0.952
detector_eco,power_mw,237.723
detector_eco,setup_slack_ns,0.01958
detector_eco,synth_cells,5284
detector_eco,timed_endpoints,7616
detector_eco,wire_length_um,85742.2
detector_eco_compact,bench_latency_cycles,208
detector_eco_compact,bench_throughput_mbps,8403.4
detector_eco_compact,cell_area_um2,1319.46
detector_eco_compact,core_area_um2,59210.4
detector_eco_compact,die_area_um2,61877
detector_eco_compact,eco_top_instances,0
detector_eco_compact,excepted_endpoints,260
detector_eco_compact,exceptions,10
detector_eco_compact,hold_slack_ns,0.009791
detector_eco_compact,max_delays_ns,18.952
detector_eco_compact,period_ns,0.952
detector_eco_compact,power_mw,237.173
detector_eco_compact,setup_slack_ns,0.010293
detector_eco_compact,synth_cells,5277
detector_eco_compact,timed_endpoints,7616
detector_eco_compact,wire_length_um,79638.4
engine,bench_latency_cycles,208
engine,bench_throughput_mbps,8403.4
engine,cell_area_um2,5598.53
engine,core_area_um2,13804.2
engine,die_area_um2,14316.6
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.00828
engine,period_ns,0.952
engine,power_mw,58.1272
engine,setup_slack_ns,0.03481
engine,synth_cells,37528
engine,timed_endpoints,17692
engine,wire_length_um,298335
engine_1100,bench_latency_cycles,208
engine_1100,bench_throughput_mbps,8123.9
engine_1100,cell_area_um2,5993.08
engine_1100,core_area_um2,13804.2
engine_1100,die_area_um2,14316.6
engine_1100,excepted_endpoints,0
engine_1100,exceptions,2
engine_1100,hold_slack_ns,0.009844
engine_1100,period_ns,0.909
engine_1100,power_mw,60.4336
engine_1100,setup_slack_ns,0.03681
engine_1100,synth_cells,39515
engine_1100,timed_endpoints,17692
engine_1100,wire_length_um,314362
engine_compact,bench_latency_cycles,208
engine_compact,bench_throughput_mbps,8403.4
engine_compact,cell_area_um2,5671.15
engine_compact,core_area_um2,12274.8
engine_compact,die_area_um2,12758.2
engine_compact,excepted_endpoints,0
engine_compact,exceptions,2
engine_compact,hold_slack_ns,0.008701
engine_compact,period_ns,0.952
engine_compact,power_mw,58.0041
engine_compact,setup_slack_ns,0.031842
engine_compact,synth_cells,37528
engine_compact,timed_endpoints,17692
engine_compact,wire_length_um,274988
engine_eco,bench_latency_cycles,208
engine_eco,bench_throughput_mbps,8403.4
engine_eco,cell_area_um2,5604.67
engine_eco,core_area_um2,13804.2
engine_eco,die_area_um2,14316.6
engine_eco,eco_instances,26
engine_eco,excepted_endpoints,0
engine_eco,exceptions,2
engine_eco,hold_slack_ns,0.00828
engine_eco,period_ns,0.952
engine_eco,power_mw,58.1467
engine_eco,setup_slack_ns,0.035268
engine_eco,synth_cells,37193
engine_eco,timed_endpoints,17740
engine_eco,wire_length_um,299260
engine_eco_compact,bench_latency_cycles,208
engine_eco_compact,bench_throughput_mbps,8403.4
engine_eco_compact,cell_area_um2,5677.29
engine_eco_compact,core_area_um2,12274.8
engine_eco_compact,die_area_um2,12758.2
engine_eco_compact,eco_instances,26
engine_eco_compact,excepted_endpoints,0
engine_eco_compact,exceptions,2
engine_eco_compact,hold_slack_ns,0.008702
engine_eco_compact,period_ns,0.952
engine_eco_compact,power_mw,58.0239
engine_eco_compact,setup_slack_ns,0.018052
engine_eco_compact,synth_cells,37193
engine_eco_compact,timed_endpoints,17740
engine_eco_compact,wire_length_um,276062
