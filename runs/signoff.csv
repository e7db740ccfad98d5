name,figure,value
demod,bench_symbol_cycles,16537
demod,cell_area_um2,1.10966e+06
demod,core_area_um2,2.95696e+06
demod,die_area_um2,2.9839e+06
demod,excepted_endpoints,180
demod,exceptions,10
demod,hold_slack_ns,0.100581
demod,max_delays_ns,8.695
demod,period_ns,8.695
demod,power_mw,26.097
demod,setup_slack_ns,0.79797
demod,synth_cells,59509
demod,timed_endpoints,41374
demod,wire_length_um,4.08557e+06
