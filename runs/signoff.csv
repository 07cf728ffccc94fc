name,figure,value
dse,bench_cycles,198864
dse,bench_cycles_per_result,96
dse,bench_result_latency_cycles,640
dse,cell_area_um2,1.48393e+06
dse,core_area_um2,3.58595e+06
dse,die_area_um2,3.61654e+06
dse,excepted_endpoints,5590
dse,exceptions,14
dse,hold_slack_ns,0.048609
dse,max_delays_ns,7.52
dse,period_ns,7.52
dse,power_mw,65.3205
dse,result_latency_spread_cycles,0
dse,setup_slack_ns,0.437392
dse,synth_cells,157764
dse,timed_endpoints,48247
dse,wire_length_um,3.89187e+06
dse_eco,bench_cycles,198864
dse_eco,bench_cycles_per_result,96
dse_eco,bench_result_latency_cycles,640
dse_eco,cell_area_um2,1.48646e+06
dse_eco,core_area_um2,3.58595e+06
dse_eco,die_area_um2,3.61654e+06
dse_eco,eco_cells_added_or_moved,129
dse_eco,excepted_endpoints,5598
dse_eco,exceptions,14
dse_eco,hold_slack_ns,0.04764
dse_eco,max_delays_ns,7.52
dse_eco,period_ns,7.52
dse_eco,power_mw,65.3689
dse_eco,result_latency_spread_cycles,0
dse_eco,setup_slack_ns,0.305826
dse_eco,synth_cells,158430
dse_eco,timed_endpoints,48359
dse_eco,wire_length_um,3.91591e+06
