name,figure,value
petalite,bench_response_cycles,65010
petalite,bench_search_cycles,448
petalite,cell_area_um2,873303
petalite,core_area_um2,5.16616e+06
petalite,die_area_um2,5.29241e+06
petalite,excepted_endpoints,11412
petalite,exceptions,10
petalite,hold_slack_ns,0.084281
petalite,max_delays_ns,28.5106
petalite,period_ns,8.5106
petalite,power_mw,23.7852
petalite,setup_slack_ns,0.026918
petalite,synth_cells,39306
petalite,timed_endpoints,36024
petalite,wire_length_um,3.39217e+06
petalite_eco,bench_response_cycles,65010
petalite_eco,bench_search_cycles,448
petalite_eco,cell_area_um2,875060
petalite_eco,core_area_um2,5.16616e+06
petalite_eco,die_area_um2,5.29241e+06
petalite_eco,excepted_endpoints,11412
petalite_eco,exceptions,10
petalite_eco,hold_slack_ns,0.064355
petalite_eco,max_delays_ns,28.5106
petalite_eco,period_ns,8.5106
petalite_eco,power_mw,23.7869
petalite_eco,setup_slack_ns,0.066305
petalite_eco,synth_cells,39306
petalite_eco,timed_endpoints,36024
petalite_eco,wire_length_um,3.39144e+06
