name,figure,value
doppler_tracker,bench_idle_end_ns,31852.7
doppler_tracker,bench_idle_start_ns,1052.7
doppler_tracker,bench_laser_phase_error_max_mrad,151.6
doppler_tracker,bench_laser_slow_phase_error_max_mrad,171.7
doppler_tracker,bench_loop_delay_cycles,9
doppler_tracker,bench_offload_steps,6
doppler_tracker,bench_phase_error_max_mrad,152.6
doppler_tracker,bench_search_cycles,5646
doppler_tracker,bench_sustained_end_ns,44282.7
doppler_tracker,bench_sustained_start_ns,14002.7
doppler_tracker,bench_sustained_words,30217
doppler_tracker,bench_words_per_cycle,1
doppler_tracker,cell_area_um2,8744.82
doppler_tracker,core_area_um2,20210.4
doppler_tracker,die_area_um2,21474.8
doppler_tracker,excepted_endpoints,2960
doppler_tracker,exceptions,32
doppler_tracker,hold_slack_ns,0.008788
doppler_tracker,max_delays_ns,24
doppler_tracker,period_ns,1
doppler_tracker,power_mw,52.6038
doppler_tracker,setup_slack_ns,0.024875
doppler_tracker,synth_cells,63406
doppler_tracker,timed_endpoints,23096
doppler_tracker,wire_length_um,330885
doppler_tracker_eco,bench_idle_end_ns,31852.7
doppler_tracker_eco,bench_idle_start_ns,1052.7
doppler_tracker_eco,bench_laser_phase_error_max_mrad,151.6
doppler_tracker_eco,bench_laser_slow_phase_error_max_mrad,171.7
doppler_tracker_eco,bench_loop_delay_cycles,9
doppler_tracker_eco,bench_offload_steps,6
doppler_tracker_eco,bench_phase_error_max_mrad,152.6
doppler_tracker_eco,bench_search_cycles,5646
doppler_tracker_eco,bench_sustained_end_ns,44527.7
doppler_tracker_eco,bench_sustained_start_ns,14002.7
doppler_tracker_eco,bench_sustained_words,30462
doppler_tracker_eco,bench_words_per_cycle,1
doppler_tracker_eco,cell_area_um2,8765.64
doppler_tracker_eco,core_area_um2,20210.4
doppler_tracker_eco,die_area_um2,21474.8
doppler_tracker_eco,excepted_endpoints,2968
doppler_tracker_eco,exceptions,32
doppler_tracker_eco,hold_slack_ns,0.008489
doppler_tracker_eco,max_delays_ns,24
doppler_tracker_eco,period_ns,1
doppler_tracker_eco,power_mw,52.5921
doppler_tracker_eco,setup_slack_ns,0.024876
doppler_tracker_eco,synth_cells,63603
doppler_tracker_eco,timed_endpoints,23108
doppler_tracker_eco,wire_length_um,332182
