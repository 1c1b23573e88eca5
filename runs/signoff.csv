name,figure,value
flow_cache,bench_descriptors_per_kcycle,666.7
flow_cache,bench_drains_per_kcycle,500
flow_cache,bench_late_writes,0
flow_cache,bench_max_write_latency,6
flow_cache,cell_area_um2,7138.11
flow_cache,core_area_um2,107346
flow_cache,die_area_um2,107781
flow_cache,excepted_endpoints,21816
flow_cache,exceptions,16
flow_cache,hold_slack_ns,0.014159
flow_cache,max_delays_ns,11.1199
flow_cache,period_ns,1.1199
flow_cache,power_mw,163.043
flow_cache,setup_slack_ns,0.107842
flow_cache,synth_cells,33968
flow_cache,timed_endpoints,78698
flow_cache,wire_length_um,499721
flow_cache_eco,bench_descriptors_per_kcycle,666.7
flow_cache_eco,bench_drains_per_kcycle,500
flow_cache_eco,bench_late_writes,3
flow_cache_eco,bench_max_write_latency,8
flow_cache_eco,cell_area_um2,7138.11
flow_cache_eco,core_area_um2,107346
flow_cache_eco,die_area_um2,107781
flow_cache_eco,excepted_endpoints,21816
flow_cache_eco,exceptions,16
flow_cache_eco,hold_slack_ns,0.014159
flow_cache_eco,max_delays_ns,11.1199
flow_cache_eco,period_ns,1.1199
flow_cache_eco,power_mw,163.411
flow_cache_eco,setup_slack_ns,0.107842
flow_cache_eco,synth_cells,33968
flow_cache_eco,timed_endpoints,78698
flow_cache_eco,wire_length_um,499721
flow_slice,cell_area_um2,5556.29
flow_slice,core_area_um2,19992.3
flow_slice,die_area_um2,20078.9
flow_slice,excepted_endpoints,0
flow_slice,exceptions,2
flow_slice,hold_slack_ns,0.009164
flow_slice,period_ns,1.1199
flow_slice,power_mw,33.2321
flow_slice,setup_slack_ns,0.032245
flow_slice,synth_cells,24400
flow_slice,timed_endpoints,61289
flow_slice,wire_length_um,389819
flow_slice_eco,cell_area_um2,5557.47
flow_slice_eco,core_area_um2,19992.3
flow_slice_eco,die_area_um2,20078.9
flow_slice_eco,eco_disturbance,15
flow_slice_eco,excepted_endpoints,0
flow_slice_eco,exceptions,2
flow_slice_eco,hold_slack_ns,0.009285
flow_slice_eco,period_ns,1.1199
flow_slice_eco,power_mw,33.1963
flow_slice_eco,setup_slack_ns,0.032205
flow_slice_eco,synth_cells,24447
flow_slice_eco,timed_endpoints,61289
flow_slice_eco,wire_length_um,389938
