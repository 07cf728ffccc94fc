name,figure,value
dse,bench_cycles,198864
dse,bench_cycles_per_result,96
dse,bench_result_latency_cycles,640
dse,cell_area_um2,1.51414e+06
dse,core_area_um2,3.58595e+06
dse,die_area_um2,3.61654e+06
dse,excepted_endpoints,5700
dse,exceptions,14
dse,hold_slack_ns,0.049644
dse,max_delays_ns,7.52
dse,period_ns,7.52
dse,power_mw,65.6045
dse,result_latency_spread_cycles,0
dse,setup_slack_ns,0.482918
dse,synth_cells,159663
dse,timed_endpoints,48754
dse,wire_length_um,3.94623e+06
dse_eco,bench_cycles,198864
dse_eco,bench_cycles_per_result,96
dse_eco,bench_result_latency_cycles,640
dse_eco,cell_area_um2,1.51671e+06
dse_eco,core_area_um2,3.58595e+06
dse_eco,die_area_um2,3.61654e+06
dse_eco,eco_cells_added_or_moved,114
dse_eco,excepted_endpoints,5708
dse_eco,exceptions,14
dse_eco,hold_slack_ns,0.050025
dse_eco,max_delays_ns,7.52
dse_eco,period_ns,7.52
dse_eco,power_mw,65.6457
dse_eco,result_latency_spread_cycles,0
dse_eco,setup_slack_ns,0.343283
dse_eco,synth_cells,159714
dse_eco,timed_endpoints,48866
dse_eco,wire_length_um,3.96652e+06
