name,figure,value
flow_cache,bench_descriptors_per_kcycle,666.7
flow_cache,bench_drains_per_kcycle,500
flow_cache,bench_late_writes,3106
flow_cache,bench_max_write_latency,14
flow_cache,cell_area_um2,7097
flow_cache,core_area_um2,107346
flow_cache,die_area_um2,107781
flow_cache,excepted_endpoints,21838
flow_cache,exceptions,16
flow_cache,hold_slack_ns,0.014079
flow_cache,max_delays_ns,11.1199
flow_cache,period_ns,1.1199
flow_cache,power_mw,164.343
flow_cache,setup_slack_ns,0.054701
flow_cache,synth_cells,33863
flow_cache,timed_endpoints,78724
flow_cache,wire_length_um,485235
flow_cache_eco,bench_descriptors_per_kcycle,666.7
flow_cache_eco,bench_drains_per_kcycle,500
flow_cache_eco,bench_late_writes,2714
flow_cache_eco,bench_max_write_latency,12
flow_cache_eco,cell_area_um2,7097
flow_cache_eco,core_area_um2,107346
flow_cache_eco,die_area_um2,107781
flow_cache_eco,excepted_endpoints,21838
flow_cache_eco,exceptions,16
flow_cache_eco,hold_slack_ns,0.014079
flow_cache_eco,max_delays_ns,11.1199
flow_cache_eco,period_ns,1.1199
flow_cache_eco,power_mw,164.324
flow_cache_eco,setup_slack_ns,0.054701
flow_cache_eco,synth_cells,33863
flow_cache_eco,timed_endpoints,78724
flow_cache_eco,wire_length_um,485235
flow_slice,cell_area_um2,5577.13
flow_slice,core_area_um2,19992.3
flow_slice,die_area_um2,20078.9
flow_slice,excepted_endpoints,0
flow_slice,exceptions,2
flow_slice,hold_slack_ns,0.014445
flow_slice,period_ns,1.1199
flow_slice,power_mw,33.0489
flow_slice,setup_slack_ns,0.003193
flow_slice,synth_cells,24716
flow_slice,timed_endpoints,61296
flow_slice,wire_length_um,390624
flow_slice_eco,cell_area_um2,5578.32
flow_slice_eco,core_area_um2,19992.3
flow_slice_eco,die_area_um2,20078.9
flow_slice_eco,eco_disturbance,15
flow_slice_eco,excepted_endpoints,0
flow_slice_eco,exceptions,2
flow_slice_eco,hold_slack_ns,0.014445
flow_slice_eco,period_ns,1.1199
flow_slice_eco,power_mw,33.017
flow_slice_eco,setup_slack_ns,0.003152
flow_slice_eco,synth_cells,24457
flow_slice_eco,timed_endpoints,61296
flow_slice_eco,wire_length_um,390945
