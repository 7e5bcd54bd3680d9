name,figure,value
fragment_writer,bench_backpressure_quads,128
fragment_writer,bench_bus_latency,2
fragment_writer,bench_cycles,11319
fragment_writer,bench_free_index_kinds,8
fragment_writer,bench_full_last_beat_fills_min,24
fragment_writer,bench_held_quads,812
fragment_writer,bench_hold_cycles,297
fragment_writer,bench_low_miss_quads_per_kcycle,484
fragment_writer,bench_low_miss_rate_pct,7
fragment_writer,bench_miss_quads_per_kcycle,78
fragment_writer,bench_miss_rate_pct,62
fragment_writer,bench_miss_write_backs,888
fragment_writer,bench_quad_latency_max,10
fragment_writer,bench_quads_per_kcycle,1000
fragment_writer,bench_reg_ack_bound_checks,108
fragment_writer,bench_reg_ack_latency_max,3
fragment_writer,bench_same_location_per_kcycle,1000
fragment_writer,bench_scoreboard_depth,48
fragment_writer,bench_stream_latency_max,10
fragment_writer,bench_victim_behind_miss,3
fragment_writer,bench_window_end_ns,7028
fragment_writer,bench_window_fills,0
fragment_writer,bench_window_start_ns,3028
fragment_writer,cell_area_um2,6217.77
fragment_writer,core_area_um2,13120.6
fragment_writer,die_area_um2,13343.6
fragment_writer,excepted_endpoints,0
fragment_writer,exceptions,4
fragment_writer,hold_slack_ns,0.008846
fragment_writer,period_ns,1
fragment_writer,power_mw,50.8107
fragment_writer,setup_slack_ns,0.120917
fragment_writer,synth_cells,22162
fragment_writer,timed_endpoints,51482
fragment_writer,wire_length_um,301874
mask_slice,bench_backpressure_quads,128
mask_slice,bench_bus_latency,2
mask_slice,bench_cycles,11319
mask_slice,bench_free_index_kinds,8
mask_slice,bench_full_last_beat_fills_min,24
mask_slice,bench_held_quads,812
mask_slice,bench_hold_cycles,297
mask_slice,bench_low_miss_quads_per_kcycle,484
mask_slice,bench_low_miss_rate_pct,7
mask_slice,bench_miss_quads_per_kcycle,78
mask_slice,bench_miss_rate_pct,62
mask_slice,bench_miss_write_backs,888
mask_slice,bench_quad_latency_max,10
mask_slice,bench_quads_per_kcycle,1000
mask_slice,bench_reg_ack_bound_checks,108
mask_slice,bench_reg_ack_latency_max,3
mask_slice,bench_same_location_per_kcycle,1000
mask_slice,bench_scoreboard_depth,48
mask_slice,bench_stream_latency_max,10
mask_slice,bench_victim_behind_miss,3
mask_slice,bench_window_end_ns,7028
mask_slice,bench_window_fills,0
mask_slice,bench_window_start_ns,3028
mask_slice,cell_area_um2,3768.76
mask_slice,core_area_um2,14531.5
mask_slice,die_area_um2,14780.6
mask_slice,excepted_endpoints,0
mask_slice,exceptions,4
mask_slice,hold_slack_ns,0.00984
mask_slice,period_ns,1
mask_slice,power_mw,32.6427
mask_slice,setup_slack_ns,0.044907
mask_slice,synth_cells,18200
mask_slice,timed_endpoints,25336
mask_slice,wire_length_um,236293
rop_backend,bench_backpressure_quads,128
rop_backend,bench_bus_latency,2
rop_backend,bench_cycles,11319
rop_backend,bench_flits_waiting_min,2
rop_backend,bench_free_index_kinds,8
rop_backend,bench_full_last_beat_fills_min,24
rop_backend,bench_held_quads,812
rop_backend,bench_hold_cycles,297
rop_backend,bench_link_reads_high,71
rop_backend,bench_link_reads_low,195
rop_backend,bench_low_miss_quads_per_kcycle,484
rop_backend,bench_low_miss_rate_pct,7
rop_backend,bench_miss_quads_per_kcycle,78
rop_backend,bench_miss_rate_pct,62
rop_backend,bench_miss_write_backs,888
rop_backend,bench_quad_latency_max,10
rop_backend,bench_quads_per_kcycle,1000
rop_backend,bench_reg_ack_bound_checks,108
rop_backend,bench_reg_ack_latency_max,3
rop_backend,bench_same_location_per_kcycle,1000
rop_backend,bench_scoreboard_depth,48
rop_backend,bench_stream_latency_max,10
rop_backend,bench_victim_behind_miss,3
rop_backend,bench_window_end_ns,7028
rop_backend,bench_window_fills,0
rop_backend,bench_window_start_ns,3028
rop_backend,cell_area_um2,6014
rop_backend,core_area_um2,124117
rop_backend,die_area_um2,125000
rop_backend,excepted_endpoints,332
rop_backend,exceptions,19
rop_backend,hold_slack_ns,0.005498
rop_backend,max_delays_ns,1
rop_backend,period_ns,1
rop_backend,power_mw,225.118
rop_backend,setup_slack_ns,0
rop_backend,synth_cells,19798
rop_backend,timed_endpoints,47447
rop_backend,wire_length_um,934912
