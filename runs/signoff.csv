name,figure,value
engine,bench_latency_cycles,208
engine,bench_throughput_mbps,8403.4
engine,cell_area_um2,5536.39
engine,core_area_um2,13734.7
engine,die_area_um2,14245.8
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.008982
engine,period_ns,0.952
engine,power_mw,58.2957
engine,setup_slack_ns,0.037544
engine,synth_cells,36987
engine,timed_endpoints,17668
engine,wire_length_um,294213
