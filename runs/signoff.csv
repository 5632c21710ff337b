name,figure,value
doppler_tracker,bench_idle_end_ns,31852.7
doppler_tracker,bench_idle_start_ns,1052.7
doppler_tracker,bench_laser_phase_error_max_mrad,151.6
doppler_tracker,bench_laser_slow_phase_error_max_mrad,171.7
doppler_tracker,bench_loop_delay_cycles,9
doppler_tracker,bench_offload_steps,6
doppler_tracker,bench_phase_error_max_mrad,152.6
doppler_tracker,bench_search_cycles,5646
doppler_tracker,bench_sustained_end_ns,44527.7
doppler_tracker,bench_sustained_start_ns,14002.7
doppler_tracker,bench_sustained_words,30462
doppler_tracker,bench_words_per_cycle,1
doppler_tracker,cell_area_um2,8802.4
doppler_tracker,core_area_um2,20210.4
doppler_tracker,die_area_um2,21474.8
doppler_tracker,excepted_endpoints,2968
doppler_tracker,exceptions,32
doppler_tracker,hold_slack_ns,0.009195
doppler_tracker,max_delays_ns,24
doppler_tracker,period_ns,1
doppler_tracker,power_mw,52.7227
doppler_tracker,setup_slack_ns,0.017726
doppler_tracker,synth_cells,63987
doppler_tracker,timed_endpoints,23108
doppler_tracker,wire_length_um,335695
