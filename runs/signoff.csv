name,figure,value
bem_carrier,bench_concurrent_bursts_peak,8
bem_carrier,bench_max_start_latency_cycles,24
bem_carrier,bench_min_start_latency_cycles,24
bem_carrier,bench_start_latency_cycles,24
bem_carrier,bench_stream_samples_per_kcycle,1000
bem_carrier,cell_area_um2,580251
bem_carrier,core_area_um2,1.39432e+06
bem_carrier,die_area_um2,1.44668e+06
bem_carrier,excepted_endpoints,0
bem_carrier,exceptions,4
bem_carrier,hold_slack_ns,0.049634
bem_carrier,period_ns,7.843
bem_carrier,power_mw,7.84178
bem_carrier,setup_slack_ns,0.420489
bem_carrier,synth_cells,33284
bem_carrier,timed_endpoints,18132
bem_carrier,wire_length_um,1.47222e+06
