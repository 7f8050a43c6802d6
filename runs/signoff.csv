name,figure,value
barbtail_dpa,bench_stream_symbol_cycles,264
barbtail_dpa,bench_symbol_cycles,3168
barbtail_dpa,cell_area_um2,23031.5
barbtail_dpa,core_area_um2,63537.9
barbtail_dpa,die_area_um2,67809.3
barbtail_dpa,excepted_endpoints,504
barbtail_dpa,exceptions,12
barbtail_dpa,hold_slack_ns,-0.002064
barbtail_dpa,max_delays_ns,0.8
barbtail_dpa,period_ns,1
barbtail_dpa,power_mw,160.065
barbtail_dpa,setup_slack_ns,0.02365
barbtail_dpa,synth_cells,143260
barbtail_dpa,timed_endpoints,107238
barbtail_dpa,wire_length_um,1.32693e+06
