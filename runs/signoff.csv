name,figure,value
alc,bench_iteration_cycles,5568
alc,bench_tap_iteration_cycles,5632
alc,cell_area_um2,734986
alc,core_area_um2,2.20297e+06
alc,die_area_um2,2.26669e+06
alc,excepted_endpoints,1702
alc,exceptions,7
alc,hold_slack_ns,0.031687
alc,max_delays_ns,7.142
alc,period_ns,7.142
alc,power_mw,71.625
alc,setup_slack_ns,0.287965
alc,synth_cells,47497
alc,timed_endpoints,23266
alc,wire_length_um,2.43084e+06
