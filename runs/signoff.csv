name,figure,value
petalite,bench_response_cycles,65010
petalite,bench_search_cycles,448
petalite,cell_area_um2,877899
petalite,core_area_um2,5.16616e+06
petalite,die_area_um2,5.29241e+06
petalite,excepted_endpoints,11414
petalite,exceptions,10
petalite,hold_slack_ns,0.085207
petalite,max_delays_ns,28.5106
petalite,period_ns,8.5106
petalite,power_mw,23.8937
petalite,setup_slack_ns,0.699284
petalite,synth_cells,39306
petalite,timed_endpoints,36063
petalite,wire_length_um,3.41761e+06
petalite_b2,bench_response_cycles,32754
petalite_b2,bench_search_cycles,224
petalite_b2,cell_area_um2,1.07036e+06
petalite_b2,core_area_um2,5.7949e+06
petalite_b2,die_area_um2,5.92857e+06
petalite_b2,excepted_endpoints,12800
petalite_b2,exceptions,10
petalite_b2,hold_slack_ns,0.086914
petalite_b2,max_delays_ns,28.5106
petalite_b2,period_ns,8.5106
petalite_b2,power_mw,24
petalite_b2,setup_slack_ns,0.208099
petalite_b2,synth_cells,46506
petalite_b2,timed_endpoints,40432
petalite_b2,wire_length_um,4.93219e+06
petalite_b2_eco,bench_response_cycles,32754
petalite_b2_eco,bench_search_cycles,224
petalite_b2_eco,cell_area_um2,1.07381e+06
petalite_b2_eco,core_area_um2,5.7949e+06
petalite_b2_eco,die_area_um2,5.92857e+06
petalite_b2_eco,excepted_endpoints,12800
petalite_b2_eco,exceptions,10
petalite_b2_eco,hold_slack_ns,0.066914
petalite_b2_eco,max_delays_ns,28.5106
petalite_b2_eco,period_ns,8.5106
petalite_b2_eco,power_mw,24.0126
petalite_b2_eco,setup_slack_ns,0.609113
petalite_b2_eco,synth_cells,46506
petalite_b2_eco,timed_endpoints,40432
petalite_b2_eco,wire_length_um,4.92152e+06
petalite_eco,bench_response_cycles,65010
petalite_eco,bench_search_cycles,448
petalite_eco,cell_area_um2,878886
petalite_eco,core_area_um2,5.16616e+06
petalite_eco,die_area_um2,5.29241e+06
petalite_eco,excepted_endpoints,11414
petalite_eco,exceptions,10
petalite_eco,hold_slack_ns,0.065153
petalite_eco,max_delays_ns,28.5106
petalite_eco,period_ns,8.5106
petalite_eco,power_mw,23.8947
petalite_eco,setup_slack_ns,0.707447
petalite_eco,synth_cells,39306
petalite_eco,timed_endpoints,36063
petalite_eco,wire_length_um,3.40401e+06
petalite_eco_125,bench_response_cycles,65010
petalite_eco_125,bench_search_cycles,448
petalite_eco_125,cell_area_um2,878886
petalite_eco_125,core_area_um2,5.16616e+06
petalite_eco_125,die_area_um2,5.29241e+06
petalite_eco_125,excepted_endpoints,11414
petalite_eco_125,exceptions,10
petalite_eco_125,hold_slack_ns,0.065153
petalite_eco_125,max_delays_ns,28
petalite_eco_125,period_ns,8
petalite_eco_125,power_mw,25.417
petalite_eco_125,setup_slack_ns,0.196848
petalite_eco_125,synth_cells,39306
petalite_eco_125,timed_endpoints,36063
petalite_eco_125,wire_length_um,3.40401e+06
