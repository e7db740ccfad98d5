name,figure,value
demod,bench_symbol_cycles,16537
demod,cell_area_um2,1.11349e+06
demod,core_area_um2,2.95696e+06
demod,die_area_um2,2.9839e+06
demod,excepted_endpoints,184
demod,exceptions,10
demod,hold_slack_ns,0.017559
demod,max_delays_ns,8.695
demod,period_ns,8.695
demod,power_mw,25.506
demod,setup_slack_ns,0.780684
demod,synth_cells,59673
demod,timed_endpoints,41376
demod,wire_length_um,4.02181e+06
