name,figure,value
cahaba,bench_cycles_per_sample,5
cahaba,bench_false_lock_cycles,14
cahaba,bench_idle_end_ns,669589
cahaba,bench_idle_start_ns,649589
cahaba,bench_load_end_ns,641544
cahaba,bench_load_start_ns,158840
cahaba,bench_samples_lost,0
cahaba,cell_area_um2,914354
cahaba,core_area_um2,2.69115e+06
cahaba,die_area_um2,5.72141e+06
cahaba,excepted_endpoints,18658
cahaba,exceptions,20
cahaba,hold_slack_ns,0.064991
cahaba,max_delays_ns,23.299
cahaba,multicycles,6
cahaba,period_ns,7.299
cahaba,power_mw,93.9948
cahaba,setup_slack_ns,0.244711
cahaba,synth_cells,34795
cahaba,timed_endpoints,50071
cahaba,wire_length_um,3.73677e+06
