name,figure,value
alc,bench_iteration_cycles,5568
alc,bench_tap_iteration_cycles,5632
alc,cell_area_um2,748429
alc,core_area_um2,2.20297e+06
alc,die_area_um2,2.26669e+06
alc,excepted_endpoints,1702
alc,exceptions,7
alc,hold_slack_ns,0.038986
alc,max_delays_ns,7.142
alc,period_ns,7.142
alc,power_mw,71.7181
alc,setup_slack_ns,0.158773
alc,synth_cells,47497
alc,timed_endpoints,23266
alc,wire_length_um,2.44734e+06
alc-eco1,bench_iteration_cycles,5568
alc-eco1,bench_tap_iteration_cycles,5632
alc-eco1,cell_area_um2,748429
alc-eco1,core_area_um2,2.20297e+06
alc-eco1,die_area_um2,2.26669e+06
alc-eco1,excepted_endpoints,1708
alc-eco1,exceptions,7
alc-eco1,hold_slack_ns,0.038978
alc-eco1,max_delays_ns,7.142
alc-eco1,period_ns,7.142
alc-eco1,power_mw,71.7205
alc-eco1,setup_slack_ns,0.159346
alc-eco1,synth_cells,46994
alc-eco1,timed_endpoints,23272
alc-eco1,wire_length_um,2.45032e+06
