name,figure,value
demod,bench_pairs_per_ms,24998
demod,cell_area_um2,754369
demod,core_area_um2,8.40832e+06
demod,die_area_um2,1.31769e+07
demod,excepted_endpoints,430
demod,exceptions,35
demod,hold_slack_ns,0.079654
demod,max_delays_ns,83.52
demod,period_ns,11.76
demod,power_mw,39.7826
demod,setup_slack_ns,0.382685
demod,synth_cells,33351
demod,timed_endpoints,43658
demod,wire_length_um,2.66786e+06
