name,figure,value
sf_slice,bench_drain_idle_cycles,1066
sf_slice,bench_drain_loaded_cycles,8303
sf_slice,bench_idle_latency_cycles,6
sf_slice,bench_init_requests_per_cycle,0.9988
sf_slice,bench_requests_per_cycle,0.9976
sf_slice,cell_area_um2,8149.93
sf_slice,core_area_um2,26583
sf_slice,die_area_um2,27970.9
sf_slice,excepted_endpoints,812
sf_slice,exceptions,10
sf_slice,hold_slack_ns,0.013842
sf_slice,max_delays_ns,16.111
sf_slice,period_ns,1.111
sf_slice,power_mw,82.0658
sf_slice,setup_slack_ns,0.033432
sf_slice,synth_cells,56044
sf_slice,timed_endpoints,32434
sf_slice,wire_length_um,402143
sf_slice_eco,bench_drain_idle_cycles,1062
sf_slice_eco,bench_drain_loaded_cycles,8339
sf_slice_eco,bench_idle_latency_cycles,6
sf_slice_eco,bench_init_requests_per_cycle,0.9958
sf_slice_eco,bench_requests_per_cycle,0.996
sf_slice_eco,cell_area_um2,8139.74
sf_slice_eco,core_area_um2,26583
sf_slice_eco,die_area_um2,27970.9
sf_slice_eco,excepted_endpoints,800
sf_slice_eco,exceptions,10
sf_slice_eco,hold_slack_ns,0.014008
sf_slice_eco,max_delays_ns,16.111
sf_slice_eco,period_ns,1.111
sf_slice_eco,power_mw,81.7979
sf_slice_eco,setup_slack_ns,0.043786
sf_slice_eco,synth_cells,56858
sf_slice_eco,timed_endpoints,32422
sf_slice_eco,wire_length_um,410269
