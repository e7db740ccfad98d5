name,figure,value
demod,bench_symbol_cycles,16537
demod,cell_area_um2,1.05162e+06
demod,core_area_um2,2.89117e+06
demod,die_area_um2,2.9178e+06
demod,excepted_endpoints,192
demod,exceptions,10
demod,hold_slack_ns,-0.086533
demod,max_delays_ns,8.695
demod,period_ns,8.695
demod,power_mw,24.6829
demod,setup_slack_ns,1.0113
demod,synth_cells,57126
demod,timed_endpoints,40050
demod,wire_length_um,3.62221e+06
