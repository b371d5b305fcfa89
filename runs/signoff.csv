name,figure,value
ffe_lane,bench_adapt_round_cycles,1536
ffe_lane,bench_idle_from_ns,6469
ffe_lane,bench_idle_to_ns,9653
ffe_lane,bench_latency_cycles,8
ffe_lane,bench_partial_from_ns,5081
ffe_lane,bench_partial_to_ns,11155
ffe_lane,bench_symbols_per_cycle,32
ffe_lane,bench_traffic_from_ns,298
ffe_lane,bench_traffic_to_ns,38697
ffe_lane,cell_area_um2,1984.13
ffe_lane,core_area_um2,59533.1
ffe_lane,die_area_um2,60093.5
ffe_lane,excepted_endpoints,790
ffe_lane,exceptions,10
ffe_lane,hold_slack_ns,-0.010612
ffe_lane,max_delays_ns,1
ffe_lane,period_ns,1
ffe_lane,power_mw,96.7763
ffe_lane,setup_slack_ns,-0.063276
ffe_lane,synth_cells,9467
ffe_lane,timed_endpoints,13026
ffe_lane,wire_length_um,198849
ffe_tile,bench_adapt_round_cycles,1536
ffe_tile,bench_idle_from_ns,6469
ffe_tile,bench_idle_to_ns,9653
ffe_tile,bench_latency_cycles,8
ffe_tile,bench_partial_from_ns,5081
ffe_tile,bench_partial_to_ns,11155
ffe_tile,bench_symbols_per_cycle,32
ffe_tile,bench_traffic_from_ns,298
ffe_tile,bench_traffic_to_ns,38697
ffe_tile,cell_area_um2,3281.89
ffe_tile,core_area_um2,5424.4
ffe_tile,die_area_um2,5525.94
ffe_tile,excepted_endpoints,0
ffe_tile,exceptions,2
ffe_tile,hold_slack_ns,0.011044
ffe_tile,period_ns,1
ffe_tile,power_mw,8.46464
ffe_tile,setup_slack_ns,0.000913
ffe_tile,synth_cells,23877
ffe_tile,timed_endpoints,7506
ffe_tile,wire_length_um,129436
