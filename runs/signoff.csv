name,figure,value
demod,bench_pairs_per_ms,24998
demod,cell_area_um2,787210
demod,core_area_um2,8.40832e+06
demod,die_area_um2,1.31769e+07
demod,excepted_endpoints,532
demod,exceptions,35
demod,hold_slack_ns,0.007181
demod,max_delays_ns,83.52
demod,period_ns,11.76
demod,power_mw,39.6908
demod,setup_slack_ns,0.533653
demod,synth_cells,35295
demod,timed_endpoints,49306
demod,wire_length_um,2.9505e+06
