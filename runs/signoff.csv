name,figure,value
flow_cache,bench_descriptors_per_kcycle,666.7
flow_cache,bench_drains_per_kcycle,500
flow_cache,bench_late_writes,0
flow_cache,bench_max_write_latency,6
flow_cache,cell_area_um2,7033.76
flow_cache,core_area_um2,93557.4
flow_cache,die_area_um2,93557.4
flow_cache,excepted_endpoints,350
flow_cache,exceptions,16
flow_cache,hold_slack_ns,0.010817
flow_cache,max_delays_ns,11.1199
flow_cache,period_ns,1.1199
flow_cache,power_mw,148.512
flow_cache,setup_slack_ns,0.036596
flow_cache,synth_cells,33968
flow_cache,timed_endpoints,45365
flow_cache,wire_length_um,494362
flow_slice,bench_descriptors_per_kcycle,666.7
flow_slice,bench_drains_per_kcycle,500
flow_slice,bench_late_writes,0
flow_slice,bench_max_write_latency,6
flow_slice,cell_area_um2,5622.57
flow_slice,core_area_um2,16981.6
flow_slice,die_area_um2,17062.1
flow_slice,excepted_endpoints,0
flow_slice,exceptions,2
flow_slice,hold_slack_ns,0.010563
flow_slice,period_ns,1.1199
flow_slice,power_mw,29.7091
flow_slice,setup_slack_ns,0.045444
flow_slice,synth_cells,24635
flow_slice,timed_endpoints,35156
flow_slice,wire_length_um,401639
