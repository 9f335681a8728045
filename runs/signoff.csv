name,figure,value
demod,bench_pairs_per_ms,24998
demod,cell_area_um2,742859
demod,core_area_um2,8.40832e+06
demod,die_area_um2,1.31769e+07
demod,excepted_endpoints,430
demod,exceptions,35
demod,hold_slack_ns,0.084665
demod,max_delays_ns,83.52
demod,period_ns,11.76
demod,power_mw,37.9234
demod,setup_slack_ns,0.602787
demod,synth_cells,33231
demod,timed_endpoints,43646
demod,wire_length_um,2.6025e+06
