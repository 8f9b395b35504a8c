name,figure,value
petalite,bench_response_cycles,65010
petalite,bench_search_cycles,448
petalite,cell_area_um2,878696
petalite,core_area_um2,5.16616e+06
petalite,die_area_um2,5.29241e+06
petalite,excepted_endpoints,11406
petalite,exceptions,10
petalite,hold_slack_ns,0.080489
petalite,max_delays_ns,28.5106
petalite,period_ns,8.5106
petalite,power_mw,23.8778
petalite,setup_slack_ns,0.704872
petalite,synth_cells,39306
petalite,timed_endpoints,36059
petalite,wire_length_um,3.34814e+06
petalite_b2,bench_response_cycles,32754
petalite_b2,bench_search_cycles,224
petalite_b2,cell_area_um2,1.06891e+06
petalite_b2,core_area_um2,5.7949e+06
petalite_b2,die_area_um2,5.92857e+06
petalite_b2,excepted_endpoints,12792
petalite_b2,exceptions,10
petalite_b2,hold_slack_ns,0.083058
petalite_b2,max_delays_ns,28.5106
petalite_b2,period_ns,8.5106
petalite_b2,power_mw,24.0825
petalite_b2,setup_slack_ns,0.501857
petalite_b2,synth_cells,46506
petalite_b2,timed_endpoints,40418
petalite_b2,wire_length_um,4.874e+06
petalite_b2_eco,bench_response_cycles,32754
petalite_b2_eco,bench_search_cycles,224
petalite_b2_eco,cell_area_um2,1.0728e+06
petalite_b2_eco,core_area_um2,5.7949e+06
petalite_b2_eco,die_area_um2,5.92857e+06
petalite_b2_eco,excepted_endpoints,12792
petalite_b2_eco,exceptions,10
petalite_b2_eco,hold_slack_ns,0.063054
petalite_b2_eco,max_delays_ns,28.5106
petalite_b2_eco,period_ns,8.5106
petalite_b2_eco,power_mw,24.1063
petalite_b2_eco,setup_slack_ns,0.535799
petalite_b2_eco,synth_cells,46506
petalite_b2_eco,timed_endpoints,40418
petalite_b2_eco,wire_length_um,4.87704e+06
petalite_eco,bench_response_cycles,65010
petalite_eco,bench_search_cycles,448
petalite_eco,cell_area_um2,880091
petalite_eco,core_area_um2,5.16616e+06
petalite_eco,die_area_um2,5.29241e+06
petalite_eco,excepted_endpoints,11406
petalite_eco,exceptions,10
petalite_eco,hold_slack_ns,0.060504
petalite_eco,max_delays_ns,28.5106
petalite_eco,period_ns,8.5106
petalite_eco,power_mw,23.883
petalite_eco,setup_slack_ns,0.706229
petalite_eco,synth_cells,39306
petalite_eco,timed_endpoints,36059
petalite_eco,wire_length_um,3.3486e+06
petalite_eco_125,bench_response_cycles,65010
petalite_eco_125,bench_search_cycles,448
petalite_eco_125,cell_area_um2,880091
petalite_eco_125,core_area_um2,5.16616e+06
petalite_eco_125,die_area_um2,5.29241e+06
petalite_eco_125,excepted_endpoints,11406
petalite_eco_125,exceptions,10
petalite_eco_125,hold_slack_ns,0.060504
petalite_eco_125,max_delays_ns,28
petalite_eco_125,period_ns,8
petalite_eco_125,power_mw,25.4045
petalite_eco_125,setup_slack_ns,0.195629
petalite_eco_125,synth_cells,39306
petalite_eco_125,timed_endpoints,36059
petalite_eco_125,wire_length_um,3.3486e+06
