name,figure,value
rtr_core-base,bench_bcast_frames_dropped,63
rtr_core-base,bench_busy_claim_wait_cycles,19
rtr_core-base,bench_claim_wait_cycles,13
rtr_core-base,bench_header_cycles,13
rtr_core-base,bench_header_wait_cycles,2
rtr_core-base,bench_ring_reply_cycles,12
rtr_core-base,bench_schedule_pass_cycles,7
rtr_core-base,bench_steady_end_ns,34772
rtr_core-base,bench_steady_start_ns,20378
rtr_core-base,bench_words_per_kcycle,4000
rtr_core-base,bench_words_per_kcycle_alternating,1605
rtr_core-base,bench_words_per_kcycle_rotating,4000
rtr_core-base,bench_words_per_kcycle_short,4000
rtr_core-base,cell_area_um2,1.46863e+06
rtr_core-base,core_area_um2,4.34405e+06
rtr_core-base,die_area_um2,4.46079e+06
rtr_core-base,excepted_endpoints,364
rtr_core-base,exceptions,16
rtr_core-base,hold_slack_ns,0.028124
rtr_core-base,max_delays_ns,7.14
rtr_core-base,period_ns,7.14
rtr_core-base,power_mw,124.517
rtr_core-base,setup_slack_ns,0.141485
rtr_core-base,synth_cells,63728
rtr_core-base,timed_endpoints,75526
rtr_core-base,wire_length_um,6.35329e+06
rtr_core-final,bench_bcast_frames_dropped,63
rtr_core-final,bench_busy_claim_wait_cycles,19
rtr_core-final,bench_claim_wait_cycles,13
rtr_core-final,bench_group_header_cycles,13
rtr_core-final,bench_header_cycles,13
rtr_core-final,bench_header_wait_cycles,2
rtr_core-final,bench_ring_reply_cycles,12
rtr_core-final,bench_schedule_pass_cycles,7
rtr_core-final,bench_steady_end_ns,34772
rtr_core-final,bench_steady_start_ns,20378
rtr_core-final,bench_words_per_kcycle,4000
rtr_core-final,bench_words_per_kcycle_alternating,1605
rtr_core-final,bench_words_per_kcycle_group,3968
rtr_core-final,bench_words_per_kcycle_rotating,4000
rtr_core-final,bench_words_per_kcycle_short,4000
rtr_core-final,cell_area_um2,1.50055e+06
rtr_core-final,core_area_um2,4.34405e+06
rtr_core-final,die_area_um2,4.46079e+06
rtr_core-final,excepted_endpoints,364
rtr_core-final,exceptions,16
rtr_core-final,hold_slack_ns,0.048325
rtr_core-final,max_delays_ns,7.14
rtr_core-final,period_ns,7.14
rtr_core-final,power_mw,126.381
rtr_core-final,setup_slack_ns,0.322945
rtr_core-final,synth_cells,66253
rtr_core-final,timed_endpoints,76630
rtr_core-final,wire_length_um,6.54784e+06
