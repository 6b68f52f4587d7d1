name,figure,value
pts,bench_cycles,5591
pts,bench_freed_room_cycles,1269
pts,bench_full_buffer_beats,1289
pts,bench_ingress_beats_per_kcycle,1000
pts,bench_tx_words_per_kcycle,1000
pts,cell_area_um2,7040.42
pts,core_area_um2,39375.8
pts,die_area_um2,42925.4
pts,excepted_endpoints,1840
pts,exceptions,28
pts,hold_slack_ns,0.009914
pts,max_delays_ns,11.0667
pts,period_ns,1.06667
pts,power_mw,140.585
pts,setup_slack_ns,0.024126
pts,synth_cells,40583
pts,timed_endpoints,40098
pts,wire_length_um,404221
pts_counter_clear,bench_cycles,5591
pts_counter_clear,bench_freed_room_cycles,1269
pts_counter_clear,bench_full_buffer_beats,1289
pts_counter_clear,bench_ingress_beats_per_kcycle,1000
pts_counter_clear,bench_tx_words_per_kcycle,1000
pts_counter_clear,cell_area_um2,7047.51
pts_counter_clear,core_area_um2,39375.8
pts_counter_clear,die_area_um2,42925.4
pts_counter_clear,excepted_endpoints,1840
pts_counter_clear,exceptions,28
pts_counter_clear,hold_slack_ns,0.009979
pts_counter_clear,max_delays_ns,11.0667
pts_counter_clear,period_ns,1.06667
pts_counter_clear,power_mw,140.59
pts_counter_clear,setup_slack_ns,0.022675
pts_counter_clear,synth_cells,40693
pts_counter_clear,timed_endpoints,40098
pts_counter_clear,wire_length_um,408042
pts_event_ready,bench_cycles,5591
pts_event_ready,bench_freed_room_cycles,1231
pts_event_ready,bench_full_buffer_beats,1289
pts_event_ready,bench_ingress_beats_per_kcycle,1000
pts_event_ready,bench_tx_words_per_kcycle,1000
pts_event_ready,cell_area_um2,7160.41
pts_event_ready,core_area_um2,39375.8
pts_event_ready,die_area_um2,42925.4
pts_event_ready,excepted_endpoints,1840
pts_event_ready,exceptions,28
pts_event_ready,hold_slack_ns,0.006323
pts_event_ready,max_delays_ns,11.0667
pts_event_ready,period_ns,1.06667
pts_event_ready,power_mw,140.661
pts_event_ready,setup_slack_ns,0.023206
pts_event_ready,synth_cells,42723
pts_event_ready,timed_endpoints,40098
pts_event_ready,wire_length_um,408933
pts_flush_replay,bench_cycles,5591
pts_flush_replay,bench_freed_room_cycles,1276
pts_flush_replay,bench_full_buffer_beats,1289
pts_flush_replay,bench_ingress_beats_per_kcycle,1000
pts_flush_replay,bench_replay_share_delay,11
pts_flush_replay,bench_tx_words_per_kcycle,1000
pts_flush_replay,cell_area_um2,7160.41
pts_flush_replay,core_area_um2,39375.8
pts_flush_replay,die_area_um2,42925.4
pts_flush_replay,excepted_endpoints,1840
pts_flush_replay,exceptions,28
pts_flush_replay,hold_slack_ns,0.006323
pts_flush_replay,max_delays_ns,11.0667
pts_flush_replay,period_ns,1.06667
pts_flush_replay,power_mw,140.661
pts_flush_replay,setup_slack_ns,0.023206
pts_flush_replay,synth_cells,42918
pts_flush_replay,timed_endpoints,40098
pts_flush_replay,wire_length_um,408983
pts_spares,bench_cycles,5591
pts_spares,bench_freed_room_cycles,1269
pts_spares,bench_full_buffer_beats,1289
pts_spares,bench_ingress_beats_per_kcycle,1000
pts_spares,bench_tx_words_per_kcycle,1000
pts_spares,cell_area_um2,7160.41
pts_spares,core_area_um2,39375.8
pts_spares,die_area_um2,42925.4
pts_spares,excepted_endpoints,1840
pts_spares,exceptions,28
pts_spares,hold_slack_ns,0.006323
pts_spares,max_delays_ns,11.0667
pts_spares,period_ns,1.06667
pts_spares,power_mw,140.661
pts_spares,setup_slack_ns,0.023251
pts_spares,synth_cells,40693
pts_spares,timed_endpoints,40098
pts_spares,wire_length_um,408727
