name,figure,value
cahaba,bench_cycles_per_sample,5
cahaba,bench_false_lock_cycles,15
cahaba,bench_idle_end_ns,669589
cahaba,bench_idle_start_ns,649589
cahaba,bench_load_end_ns,641544
cahaba,bench_load_start_ns,158840
cahaba,bench_samples_lost,0
cahaba,cell_area_um2,934454
cahaba,core_area_um2,2.69115e+06
cahaba,die_area_um2,5.72141e+06
cahaba,excepted_endpoints,18692
cahaba,exceptions,20
cahaba,hold_slack_ns,0.082713
cahaba,max_delays_ns,23.299
cahaba,multicycles,6
cahaba,period_ns,7.299
cahaba,power_mw,70.3297
cahaba,setup_slack_ns,0.51773
cahaba,synth_cells,40382
cahaba,timed_endpoints,50269
cahaba,wire_length_um,4.4907e+06
cahaba4,bench_cycles_per_sample,5
cahaba4,bench_false_lock_cycles,15
cahaba4,bench_idle_end_ns,702085
cahaba4,bench_idle_start_ns,682085
cahaba4,bench_load_end_ns,674046
cahaba4,bench_load_start_ns,171338
cahaba4,bench_samples_lost,0
cahaba4,cell_area_um2,1.23018e+06
cahaba4,core_area_um2,3.31533e+06
cahaba4,die_area_um2,6.79432e+06
cahaba4,excepted_endpoints,23584
cahaba4,exceptions,20
cahaba4,hold_slack_ns,0.025876
cahaba4,max_delays_ns,23.299
cahaba4,multicycles,6
cahaba4,period_ns,7.299
cahaba4,power_mw,91.0791
cahaba4,setup_slack_ns,0.756263
cahaba4,synth_cells,53153
cahaba4,timed_endpoints,64377
cahaba4,wire_length_um,6.21022e+06
