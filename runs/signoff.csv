name,figure,value
bem_carrier,bench_carrier0_lane0_busy_permille,195
bem_carrier,bench_carrier1_lane0_busy_permille,210
bem_carrier,bench_carrier2_lane0_busy_permille,225
bem_carrier,bench_carrier3_lane0_busy_permille,239
bem_carrier,bench_concurrent_bursts_peak,8
bem_carrier,bench_lane0_busy_permille_min,195
bem_carrier,bench_max_start_latency_cycles,24
bem_carrier,bench_min_start_latency_cycles,24
bem_carrier,bench_start_latency_cycles,24
bem_carrier,bench_stream_samples_per_kcycle,1000
bem_carrier,cell_area_um2,581216
bem_carrier,core_area_um2,1.39432e+06
bem_carrier,die_area_um2,1.44668e+06
bem_carrier,excepted_endpoints,0
bem_carrier,exceptions,4
bem_carrier,hold_slack_ns,0.032205
bem_carrier,period_ns,7.142
bem_carrier,power_mw,8.55732
bem_carrier,setup_slack_ns,0.062741
bem_carrier,synth_cells,33117
bem_carrier,timed_endpoints,18132
bem_carrier,wire_length_um,1.48651e+06
bem_carrier_eco,bench_concurrent_bursts_peak,8
bem_carrier_eco,bench_max_start_latency_cycles,24
bem_carrier_eco,bench_min_start_latency_cycles,24
bem_carrier_eco,bench_start_latency_cycles,24
bem_carrier_eco,bench_stream_samples_per_kcycle,1000
bem_carrier_eco,cell_area_um2,580252
bem_carrier_eco,core_area_um2,1.39432e+06
bem_carrier_eco,die_area_um2,1.44668e+06
bem_carrier_eco,excepted_endpoints,0
bem_carrier_eco,exceptions,4
bem_carrier_eco,hold_slack_ns,0.049634
bem_carrier_eco,period_ns,7.843
bem_carrier_eco,power_mw,7.84178
bem_carrier_eco,setup_slack_ns,0.526383
bem_carrier_eco,synth_cells,33284
bem_carrier_eco,timed_endpoints,18132
bem_carrier_eco,wire_length_um,1.47222e+06
bem_carrier_one_lane,bench_carrier0_lane0_busy_permille,646
bem_carrier_one_lane,bench_carrier1_lane0_busy_permille,622
bem_carrier_one_lane,bench_carrier2_lane0_busy_permille,598
bem_carrier_one_lane,bench_carrier3_lane0_busy_permille,574
bem_carrier_one_lane,bench_concurrent_bursts_peak,4
bem_carrier_one_lane,bench_lane0_busy_permille_min,574
bem_carrier_one_lane,bench_max_start_latency_cycles,24
bem_carrier_one_lane,bench_min_start_latency_cycles,24
bem_carrier_one_lane,bench_start_latency_cycles,24
bem_carrier_one_lane,bench_stream_samples_per_kcycle,1000
bem_carrier_one_lane,cell_area_um2,303952
bem_carrier_one_lane,core_area_um2,738218
bem_carrier_one_lane,die_area_um2,776452
bem_carrier_one_lane,excepted_endpoints,0
bem_carrier_one_lane,exceptions,4
bem_carrier_one_lane,hold_slack_ns,0.020662
bem_carrier_one_lane,period_ns,7.142
bem_carrier_one_lane,power_mw,9.19446
bem_carrier_one_lane,setup_slack_ns,0.063628
bem_carrier_one_lane,synth_cells,16809
bem_carrier_one_lane,timed_endpoints,9870
bem_carrier_one_lane,wire_length_um,767354
darwen_bem,bench_carrier0_lane0_busy_permille,195
darwen_bem,bench_carrier1_lane0_busy_permille,210
darwen_bem,bench_carrier2_lane0_busy_permille,225
darwen_bem,bench_carrier3_lane0_busy_permille,239
darwen_bem,bench_concurrent_bursts_peak,8
darwen_bem,bench_lane0_busy_permille_min,195
darwen_bem,bench_max_start_latency_cycles,24
darwen_bem,bench_min_start_latency_cycles,24
darwen_bem,bench_start_latency_cycles,24
darwen_bem,bench_stream_samples_per_kcycle,1000
darwen_bem,cell_area_um2,576607
darwen_bem,core_area_um2,6.95987e+06
darwen_bem,die_area_um2,6.97961e+06
darwen_bem,excepted_endpoints,4582
darwen_bem,exceptions,16
darwen_bem,hold_slack_ns,0.074127
darwen_bem,max_delays_ns,17.142
darwen_bem,period_ns,7.142
darwen_bem,power_mw,47.3985
darwen_bem,setup_slack_ns,0.085484
darwen_bem,start_latency_spread_cycles,0
darwen_bem,synth_cells,23228
darwen_bem,timed_endpoints,25709
darwen_bem,wire_length_um,2.31436e+06
darwen_bem_eco,bench_concurrent_bursts_peak,8
darwen_bem_eco,bench_max_start_latency_cycles,24
darwen_bem_eco,bench_min_start_latency_cycles,24
darwen_bem_eco,bench_start_latency_cycles,24
darwen_bem_eco,bench_stream_samples_per_kcycle,1000
darwen_bem_eco,cell_area_um2,564895
darwen_bem_eco,core_area_um2,6.95987e+06
darwen_bem_eco,die_area_um2,6.97961e+06
darwen_bem_eco,excepted_endpoints,4548
darwen_bem_eco,exceptions,16
darwen_bem_eco,hold_slack_ns,0.057824
darwen_bem_eco,max_delays_ns,17.843
darwen_bem_eco,period_ns,7.843
darwen_bem_eco,power_mw,50.6135
darwen_bem_eco,setup_slack_ns,0.014078
darwen_bem_eco,start_latency_spread_cycles,0
darwen_bem_eco,synth_cells,22990
darwen_bem_eco,timed_endpoints,25687
darwen_bem_eco,wire_length_um,2.31089e+06
darwen_bem_one_lane,bench_carrier0_lane0_busy_permille,646
darwen_bem_one_lane,bench_carrier1_lane0_busy_permille,622
darwen_bem_one_lane,bench_carrier2_lane0_busy_permille,598
darwen_bem_one_lane,bench_carrier3_lane0_busy_permille,574
darwen_bem_one_lane,bench_concurrent_bursts_peak,4
darwen_bem_one_lane,bench_lane0_busy_permille_min,574
darwen_bem_one_lane,bench_max_start_latency_cycles,24
darwen_bem_one_lane,bench_min_start_latency_cycles,24
darwen_bem_one_lane,bench_start_latency_cycles,24
darwen_bem_one_lane,bench_stream_samples_per_kcycle,1000
darwen_bem_one_lane,cell_area_um2,567276
darwen_bem_one_lane,core_area_um2,4.33358e+06
darwen_bem_one_lane,die_area_um2,4.35028e+06
darwen_bem_one_lane,excepted_endpoints,4542
darwen_bem_one_lane,exceptions,16
darwen_bem_one_lane,hold_slack_ns,0.081165
darwen_bem_one_lane,max_delays_ns,17.142
darwen_bem_one_lane,period_ns,7.142
darwen_bem_one_lane,power_mw,51.9641
darwen_bem_one_lane,setup_slack_ns,0.080054
darwen_bem_one_lane,start_latency_spread_cycles,0
darwen_bem_one_lane,synth_cells,22683
darwen_bem_one_lane,timed_endpoints,25253
darwen_bem_one_lane,wire_length_um,2.28324e+06
