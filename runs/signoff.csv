name,figure,value
rtr_core-base,bench_bcast_frames_dropped,63
rtr_core-base,bench_header_cycles,13
rtr_core-base,bench_ring_reply_cycles,12
rtr_core-base,bench_schedule_pass_cycles,7
rtr_core-base,bench_steady_end_ns,34772
rtr_core-base,bench_steady_start_ns,20378
rtr_core-base,bench_words_per_kcycle,3999
rtr_core-base,bench_words_per_kcycle_rotating,4000
rtr_core-base,bench_words_per_kcycle_short,1605
rtr_core-base,cell_area_um2,1.35506e+06
rtr_core-base,core_area_um2,4.34405e+06
rtr_core-base,die_area_um2,4.46079e+06
rtr_core-base,excepted_endpoints,364
rtr_core-base,exceptions,16
rtr_core-base,hold_slack_ns,0.060221
rtr_core-base,max_delays_ns,7.14
rtr_core-base,period_ns,7.14
rtr_core-base,power_mw,117.575
rtr_core-base,setup_slack_ns,0.05971
rtr_core-base,synth_cells,56873
rtr_core-base,timed_endpoints,72326
rtr_core-base,wire_length_um,5.79685e+06
