name,figure,value
demod,bench_pairs_per_ms,24998
demod,cell_area_um2,802286
demod,core_area_um2,8.40832e+06
demod,die_area_um2,1.31769e+07
demod,excepted_endpoints,536
demod,exceptions,35
demod,hold_slack_ns,0.12061
demod,max_delays_ns,83.52
demod,period_ns,11.76
demod,power_mw,39.9552
demod,setup_slack_ns,0.463789
demod,synth_cells,36199
demod,timed_endpoints,49328
demod,wire_length_um,2.97483e+06
