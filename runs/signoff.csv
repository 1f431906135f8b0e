name,figure,value
sf_slice,bench_drain_idle_cycles,1062
sf_slice,bench_drain_loaded_cycles,8339
sf_slice,bench_idle_latency_cycles,6
sf_slice,bench_init_requests_per_cycle,0.9958
sf_slice,bench_requests_per_cycle,0.996
sf_slice,cell_area_um2,8139.74
sf_slice,core_area_um2,26583
sf_slice,die_area_um2,27970.9
sf_slice,excepted_endpoints,792
sf_slice,exceptions,10
sf_slice,hold_slack_ns,0.014008
sf_slice,max_delays_ns,16.111
sf_slice,period_ns,1.111
sf_slice,power_mw,81.7963
sf_slice,setup_slack_ns,0.043792
sf_slice,synth_cells,56681
sf_slice,timed_endpoints,32420
sf_slice,wire_length_um,410134
