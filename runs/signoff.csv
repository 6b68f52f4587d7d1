name,figure,value
pts,bench_cycles,5591
pts,bench_freed_room_cycles,1269
pts,bench_full_buffer_beats,1289
pts,bench_ingress_beats_per_kcycle,1000
pts,bench_tx_words_per_kcycle,1000
pts,cell_area_um2,7041.8
pts,core_area_um2,39375.8
pts,die_area_um2,42925.4
pts,excepted_endpoints,1840
pts,exceptions,28
pts,hold_slack_ns,0.009952
pts,max_delays_ns,11.0667
pts,period_ns,1.06667
pts,power_mw,140.586
pts,setup_slack_ns,0.024633
pts,synth_cells,40583
pts,timed_endpoints,40098
pts,wire_length_um,404342
