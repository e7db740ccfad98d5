name,figure,value
demod,bench_steady_from_ns,2.86346e+07
demod,bench_steady_to_ns,3.02512e+07
demod,bench_symbol_cycles,16537
demod,cell_area_um2,1.1318e+06
demod,core_area_um2,2.95696e+06
demod,die_area_um2,2.9839e+06
demod,excepted_endpoints,180
demod,exceptions,9
demod,hold_slack_ns,0.120767
demod,max_delays_ns,8.695
demod,period_ns,8.695
demod,power_mw,18.8535
demod,setup_slack_ns,0.938619
demod,synth_cells,51589
demod,timed_endpoints,52304
demod,wire_length_um,3.89807e+06
demod_eco2,bench_symbol_cycles,16537
demod_eco2,cell_area_um2,1.15358e+06
demod_eco2,core_area_um2,2.95696e+06
demod_eco2,die_area_um2,2.9839e+06
demod_eco2,excepted_endpoints,180
demod_eco2,exceptions,9
demod_eco2,hold_slack_ns,0.126304
demod_eco2,max_delays_ns,8.695
demod_eco2,period_ns,8.695
demod_eco2,power_mw,30.5983
demod_eco2,setup_slack_ns,0.760184
demod_eco2,synth_cells,59512
demod_eco2,timed_endpoints,50155
demod_eco2,wire_length_um,4.03239e+06
demod_steady,bench_steady_from_ns,2.86346e+07
demod_steady,bench_steady_to_ns,3.02512e+07
demod_steady,bench_symbol_cycles,16537
demod_steady,cell_area_um2,1.1318e+06
demod_steady,core_area_um2,2.95696e+06
demod_steady,die_area_um2,2.9839e+06
demod_steady,excepted_endpoints,180
demod_steady,exceptions,9
demod_steady,hold_slack_ns,0.120767
demod_steady,max_delays_ns,8.695
demod_steady,period_ns,8.695
demod_steady,power_mw,22.9377
demod_steady,setup_slack_ns,0.938619
demod_steady,synth_cells,51589
demod_steady,timed_endpoints,52304
demod_steady,wire_length_um,3.89807e+06
