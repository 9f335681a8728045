name,figure,value
demod,bench_pairs_per_ms,24998
demod,cell_area_um2,804470
demod,core_area_um2,8.40832e+06
demod,die_area_um2,1.31769e+07
demod,excepted_endpoints,538
demod,exceptions,34
demod,hold_slack_ns,0.068903
demod,max_delays_ns,83.52
demod,period_ns,11.76
demod,power_mw,40.0341
demod,setup_slack_ns,0.320766
demod,synth_cells,36290
demod,timed_endpoints,56278
demod,wire_length_um,2.96336e+06
