name,figure,value
dse,bench_lanes,5
dse,bench_symbol_cycles,2458
dse,bench_update_latency,14
dse,cell_area_um2,11080.9
dse,core_area_um2,32344.4
dse,die_area_um2,33452.5
dse,excepted_endpoints,316
dse,exceptions,14
dse,hold_slack_ns,0.003874
dse,lane_cycles_per_symbol,12290
dse,max_delays_ns,4.67817
dse,period_ns,0.678168
dse,power_mw,88.8294
dse,setup_slack_ns,0.027641
dse,synth_cells,63335
dse,timed_endpoints,50465
dse,wire_length_um,536321
