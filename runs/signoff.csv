name,figure,value
rtr_core-base,bench_bcast_frames_dropped,63
rtr_core-base,bench_busy_claim_wait_cycles,13
rtr_core-base,bench_claim_wait_cycles,13
rtr_core-base,bench_early_headers_on_new_row,0
rtr_core-base,bench_header_cycles,13
rtr_core-base,bench_header_wait_cycles,2
rtr_core-base,bench_other_vc_release_cycles,5
rtr_core-base,bench_other_vc_wait_cycles,10
rtr_core-base,bench_ring_reply_cycles,12
rtr_core-base,bench_schedule_pass_cycles,10
rtr_core-base,bench_steady_end_ns,34772
rtr_core-base,bench_steady_start_ns,20378
rtr_core-base,bench_waiting_channel_wait_cycles,38
rtr_core-base,bench_words_per_kcycle,4000
rtr_core-base,bench_words_per_kcycle_alternating,4000
rtr_core-base,bench_words_per_kcycle_deleted,4000
rtr_core-base,bench_words_per_kcycle_four_addresses,4000
rtr_core-base,bench_words_per_kcycle_one_word_path,4000
rtr_core-base,bench_words_per_kcycle_one_word_rotating,4000
rtr_core-base,bench_words_per_kcycle_rotating,4000
rtr_core-base,bench_words_per_kcycle_rotating_long,4000
rtr_core-base,bench_words_per_kcycle_rotating_path,4000
rtr_core-base,bench_words_per_kcycle_row_writes,3990
rtr_core-base,bench_words_per_kcycle_short,4000
rtr_core-base,bench_words_per_kcycle_stream_behind_packet,4000
rtr_core-base,bench_words_per_kcycle_two_outputs,1997
rtr_core-base,bench_words_per_kcycle_two_outputs_mixed,1998
rtr_core-base,bench_words_per_kcycle_two_outputs_random,1998
rtr_core-base,bench_words_per_kcycle_two_vc_alternating,4000
rtr_core-base,cell_area_um2,1.88704e+06
rtr_core-base,core_area_um2,4.34405e+06
rtr_core-base,die_area_um2,4.46079e+06
rtr_core-base,excepted_endpoints,362
rtr_core-base,exceptions,16
rtr_core-base,hold_slack_ns,0.08408
rtr_core-base,max_delays_ns,7.14
rtr_core-base,period_ns,7.14
rtr_core-base,power_mw,156.968
rtr_core-base,setup_slack_ns,0.057004
rtr_core-base,synth_cells,82230
rtr_core-base,timed_endpoints,92450
rtr_core-base,wire_length_um,7.9838e+06
rtr_core-final,bench_bcast_frames_dropped,63
rtr_core-final,bench_busy_claim_wait_cycles,13
rtr_core-final,bench_claim_wait_cycles,13
rtr_core-final,bench_early_headers_on_new_row,0
rtr_core-final,bench_group_header_cycles,13
rtr_core-final,bench_group_wait_cycles,17
rtr_core-final,bench_header_cycles,13
rtr_core-final,bench_header_wait_cycles,2
rtr_core-final,bench_lowest_claim_wait_cycles,32
rtr_core-final,bench_other_vc_release_cycles,5
rtr_core-final,bench_other_vc_wait_cycles,10
rtr_core-final,bench_ring_reply_cycles,12
rtr_core-final,bench_schedule_pass_cycles,10
rtr_core-final,bench_steady_end_ns,34772
rtr_core-final,bench_steady_start_ns,20378
rtr_core-final,bench_waiting_channel_wait_cycles,38
rtr_core-final,bench_words_per_kcycle,4000
rtr_core-final,bench_words_per_kcycle_alternating,4000
rtr_core-final,bench_words_per_kcycle_deleted,4000
rtr_core-final,bench_words_per_kcycle_four_addresses,4000
rtr_core-final,bench_words_per_kcycle_group,3658
rtr_core-final,bench_words_per_kcycle_group_stream,250
rtr_core-final,bench_words_per_kcycle_one_word_path,4000
rtr_core-final,bench_words_per_kcycle_one_word_rotating,4000
rtr_core-final,bench_words_per_kcycle_rotating,4000
rtr_core-final,bench_words_per_kcycle_rotating_long,4000
rtr_core-final,bench_words_per_kcycle_rotating_path,4000
rtr_core-final,bench_words_per_kcycle_row_writes,3990
rtr_core-final,bench_words_per_kcycle_short,4000
rtr_core-final,bench_words_per_kcycle_stream_behind_packet,4000
rtr_core-final,bench_words_per_kcycle_two_outputs,1997
rtr_core-final,bench_words_per_kcycle_two_outputs_mixed,1999
rtr_core-final,bench_words_per_kcycle_two_outputs_random,1998
rtr_core-final,bench_words_per_kcycle_two_vc_alternating,4000
rtr_core-final,cell_area_um2,2.01339e+06
rtr_core-final,core_area_um2,4.34405e+06
rtr_core-final,die_area_um2,4.46079e+06
rtr_core-final,excepted_endpoints,362
rtr_core-final,exceptions,16
rtr_core-final,hold_slack_ns,0.105943
rtr_core-final,max_delays_ns,7.14
rtr_core-final,period_ns,7.14
rtr_core-final,power_mw,166.431
rtr_core-final,setup_slack_ns,0.081909
rtr_core-final,synth_cells,89850
rtr_core-final,timed_endpoints,97106
rtr_core-final,wire_length_um,8.67473e+06
rtr_core-final_m1,bench_bcast_frames_dropped,63
rtr_core-final_m1,bench_busy_claim_wait_cycles,17
rtr_core-final_m1,bench_claim_wait_cycles,13
rtr_core-final_m1,bench_early_headers_on_new_row,0
rtr_core-final_m1,bench_group_header_cycles,13
rtr_core-final_m1,bench_group_wait_cycles,16
rtr_core-final_m1,bench_header_cycles,13
rtr_core-final_m1,bench_header_wait_cycles,2
rtr_core-final_m1,bench_lowest_claim_wait_cycles,32
rtr_core-final_m1,bench_other_vc_release_cycles,6
rtr_core-final_m1,bench_other_vc_wait_cycles,15
rtr_core-final_m1,bench_ring_reply_cycles,12
rtr_core-final_m1,bench_schedule_pass_cycles,7
rtr_core-final_m1,bench_steady_end_ns,34772
rtr_core-final_m1,bench_steady_start_ns,20378
rtr_core-final_m1,bench_words_per_kcycle,4000
rtr_core-final_m1,bench_words_per_kcycle_alternating,4000
rtr_core-final_m1,bench_words_per_kcycle_four_addresses,4000
rtr_core-final_m1,bench_words_per_kcycle_group,3985
rtr_core-final_m1,bench_words_per_kcycle_group_stream,200
rtr_core-final_m1,bench_words_per_kcycle_rotating,4000
rtr_core-final_m1,bench_words_per_kcycle_row_writes,3992
rtr_core-final_m1,bench_words_per_kcycle_short,4000
rtr_core-final_m1,bench_words_per_kcycle_two_vc_alternating,4000
rtr_core-final_m1,cell_area_um2,1.7424e+06
rtr_core-final_m1,core_area_um2,4.34405e+06
rtr_core-final_m1,die_area_um2,4.46079e+06
rtr_core-final_m1,excepted_endpoints,364
rtr_core-final_m1,exceptions,16
rtr_core-final_m1,hold_slack_ns,0.097866
rtr_core-final_m1,max_delays_ns,7.14
rtr_core-final_m1,period_ns,7.14
rtr_core-final_m1,power_mw,146.884
rtr_core-final_m1,setup_slack_ns,0.170157
rtr_core-final_m1,synth_cells,76465
rtr_core-final_m1,timed_endpoints,87246
rtr_core-final_m1,wire_length_um,7.47492e+06
