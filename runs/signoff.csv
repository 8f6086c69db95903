name,figure,value
dse,bench_lanes,5
dse,bench_symbol_cycles,2458
dse,bench_update_latency,14
dse,cell_area_um2,11071.7
dse,core_area_um2,32344.4
dse,die_area_um2,33452.5
dse,excepted_endpoints,316
dse,exceptions,14
dse,hold_slack_ns,0.003874
dse,lane_cycles_per_symbol,12290
dse,max_delays_ns,4.67817
dse,period_ns,0.678168
dse,power_mw,88.8209
dse,setup_slack_ns,0.027599
dse,synth_cells,62885
dse,timed_endpoints,50425
dse,wire_length_um,533158
dse_1597,bench_lanes,5
dse_1597,bench_symbol_cycles,2458
dse_1597,bench_update_latency,14
dse_1597,cell_area_um2,11180.7
dse_1597,core_area_um2,32344.4
dse_1597,die_area_um2,33452.5
dse_1597,excepted_endpoints,316
dse_1597,exceptions,14
dse_1597,hold_slack_ns,0.003481
dse_1597,lane_cycles_per_symbol,12290
dse_1597,max_delays_ns,4.626
dse_1597,period_ns,0.626001
dse_1597,power_mw,95.4627
dse_1597,setup_slack_ns,0.022545
dse_1597,synth_cells,63594
dse_1597,timed_endpoints,50515
dse_1597,wire_length_um,558067
dse_hold,bench_lanes,5
dse_hold,bench_symbol_cycles,2458
dse_hold,bench_update_latency,14
dse_hold,cell_area_um2,11112.4
dse_hold,core_area_um2,32344.4
dse_hold,die_area_um2,33452.5
dse_hold,excepted_endpoints,316
dse_hold,exceptions,14
dse_hold,hold_slack_ns,0.003874
dse_hold,lane_cycles_per_symbol,12290
dse_hold,max_delays_ns,4.67817
dse_hold,period_ns,0.678168
dse_hold,power_mw,88.8886
dse_hold,setup_slack_ns,0.027651
dse_hold,synth_cells,63594
dse_hold,timed_endpoints,50517
dse_hold,wire_length_um,541679
dse_lp,bench_lanes,5
dse_lp,bench_symbol_cycles,2458
dse_lp,bench_update_latency,14
dse_lp,cell_area_um2,11111
dse_lp,core_area_um2,32344.4
dse_lp,die_area_um2,33452.5
dse_lp,excepted_endpoints,316
dse_lp,exceptions,14
dse_lp,hold_slack_ns,0.003199
dse_lp,lane_cycles_per_symbol,12290
dse_lp,max_delays_ns,4.67817
dse_lp,period_ns,0.678168
dse_lp,power_mw,45.8641
dse_lp,setup_slack_ns,0.022115
dse_lp,synth_cells,62305
dse_lp,timed_endpoints,49529
dse_lp,wire_length_um,541596
