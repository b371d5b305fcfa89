name,figure,value
ffe_lane,bench_adapt_round_cycles,1536
ffe_lane,bench_idle_from_ns,6453
ffe_lane,bench_idle_to_ns,9637
ffe_lane,bench_latency_cycles,8
ffe_lane,bench_partial_from_ns,14313
ffe_lane,bench_partial_to_ns,18851
ffe_lane,bench_symbols_per_cycle,32
ffe_lane,bench_traffic_from_ns,282
ffe_lane,bench_traffic_to_ns,38681
ffe_lane,cell_area_um2,1950.69
ffe_lane,core_area_um2,55145.1
ffe_lane,die_area_um2,55684.5
ffe_lane,excepted_endpoints,824
ffe_lane,exceptions,11
ffe_lane,hold_slack_ns,0.005771
ffe_lane,max_delays_ns,1
ffe_lane,multicycles,3
ffe_lane,period_ns,1
ffe_lane,power_mw,104.475
ffe_lane,setup_slack_ns,0.012448
ffe_lane,synth_cells,9535
ffe_lane,timed_endpoints,15778
ffe_lane,wire_length_um,182554
ffe_tile,bench_adapt_round_cycles,1536
ffe_tile,bench_idle_from_ns,6453
ffe_tile,bench_idle_to_ns,9637
ffe_tile,bench_latency_cycles,8
ffe_tile,bench_partial_from_ns,14313
ffe_tile,bench_partial_to_ns,18851
ffe_tile,bench_symbols_per_cycle,32
ffe_tile,bench_traffic_from_ns,282
ffe_tile,bench_traffic_to_ns,38681
ffe_tile,cell_area_um2,3214.02
ffe_tile,core_area_um2,5345.12
ffe_tile,die_area_um2,5445.92
ffe_tile,excepted_endpoints,0
ffe_tile,exceptions,1
ffe_tile,hold_slack_ns,0.006257
ffe_tile,period_ns,1
ffe_tile,power_mw,9.54931
ffe_tile,setup_slack_ns,0.02201
ffe_tile,synth_cells,23571
ffe_tile,timed_endpoints,9506
ffe_tile,wire_length_um,115243
