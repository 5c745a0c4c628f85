name,figure,value
detector,bench_latency_cycles,208
detector,bench_throughput_mbps,8403.4
detector,cell_area_um2,1328.09
detector,core_area_um2,66011.1
detector,die_area_um2,68825.2
detector,excepted_endpoints,252
detector,exceptions,10
detector,hold_slack_ns,0.010168
detector,max_delays_ns,18.952
detector,period_ns,0.952
detector,power_mw,239.217
detector,setup_slack_ns,0.036775
detector,synth_cells,5227
detector,timed_endpoints,7570
detector,wire_length_um,86714
engine,bench_latency_cycles,208
engine,bench_throughput_mbps,8403.4
engine,cell_area_um2,5687.98
engine,core_area_um2,13804.2
engine,die_area_um2,14316.6
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.008954
engine,period_ns,0.952
engine,power_mw,58.4747
engine,setup_slack_ns,0.033089
engine,synth_cells,37893
engine,timed_endpoints,17668
engine,wire_length_um,305999
