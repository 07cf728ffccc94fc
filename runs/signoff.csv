name,figure,value
dse,bench_cycles,198864
dse,bench_cycles_per_result,96
dse,bench_result_latency_cycles,640
dse,cell_area_um2,1.50345e+06
dse,core_area_um2,3.58595e+06
dse,die_area_um2,3.61654e+06
dse,excepted_endpoints,5682
dse,exceptions,14
dse,hold_slack_ns,0.045063
dse,max_delays_ns,7.52
dse,period_ns,7.52
dse,power_mw,65.5598
dse,result_latency_spread_cycles,0
dse,setup_slack_ns,0.314891
dse,synth_cells,159663
dse,timed_endpoints,48745
dse,wire_length_um,3.93472e+06
dse_eco,bench_cycles,198864
dse_eco,bench_cycles_per_result,96
dse_eco,bench_result_latency_cycles,640
dse_eco,cell_area_um2,1.50598e+06
dse_eco,core_area_um2,3.58595e+06
dse_eco,die_area_um2,3.61654e+06
dse_eco,eco_cells_added_or_moved,114
dse_eco,excepted_endpoints,5690
dse_eco,exceptions,14
dse_eco,hold_slack_ns,0.04407
dse_eco,max_delays_ns,7.52
dse_eco,period_ns,7.52
dse_eco,power_mw,65.6044
dse_eco,result_latency_spread_cycles,0
dse_eco,setup_slack_ns,0.313462
dse_eco,synth_cells,159714
dse_eco,timed_endpoints,48857
dse_eco,wire_length_um,3.95479e+06
