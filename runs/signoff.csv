name,figure,value
petalite,bench_response_cycles,65010
petalite,bench_search_cycles,448
petalite,cell_area_um2,913469
petalite,core_area_um2,5.16616e+06
petalite,die_area_um2,5.29241e+06
petalite,excepted_endpoints,11412
petalite,exceptions,10
petalite,hold_slack_ns,0.086138
petalite,max_delays_ns,28.5106
petalite,period_ns,8.5106
petalite,power_mw,35.6813
petalite,setup_slack_ns,0.163533
petalite,synth_cells,39821
petalite,timed_endpoints,35976
petalite,wire_length_um,3.38425e+06
petalite_eco,bench_response_cycles,65010
petalite_eco,bench_search_cycles,448
petalite_eco,cell_area_um2,915203
petalite_eco,core_area_um2,5.16616e+06
petalite_eco,die_area_um2,5.29241e+06
petalite_eco,excepted_endpoints,11412
petalite_eco,exceptions,10
petalite_eco,hold_slack_ns,0.066144
petalite_eco,max_delays_ns,28.5106
petalite_eco,period_ns,8.5106
petalite_eco,power_mw,35.6806
petalite_eco,setup_slack_ns,0.179798
petalite_eco,synth_cells,39821
petalite_eco,timed_endpoints,35976
petalite_eco,wire_length_um,3.38464e+06
