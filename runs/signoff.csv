name,figure,value
petalite,bench_response_cycles,65010
petalite,bench_search_cycles,448
petalite,cell_area_um2,887889
petalite,core_area_um2,5.04407e+06
petalite,die_area_um2,5.16883e+06
petalite,excepted_endpoints,11412
petalite,exceptions,10
petalite,hold_slack_ns,0.063782
petalite,max_delays_ns,28.5106
petalite,period_ns,8.5106
petalite,power_mw,34.6471
petalite,setup_slack_ns,0.134428
petalite,synth_cells,39821
petalite,timed_endpoints,35976
petalite,wire_length_um,3.22593e+06
