name,figure,value
chafer_nbr,bench_channel_words_sent,4506
chafer_nbr,bench_cycles,19401
chafer_nbr,bench_die_gap_cycles,0
chafer_nbr,bench_die_pause_cycles,0
chafer_nbr,bench_die_write_bytes,16680
chafer_nbr,bench_read_slot_pct,82.52
chafer_nbr,bench_stka_clock_stops,10
chafer_nbr,bench_stka_loads_while_stopped,2
chafer_nbr,bench_stka_requested_stops,2
chafer_nbr,bench_stka_resets,2
chafer_nbr,bench_stkb_gap_cycles,0
chafer_nbr,bench_stkb_pause_cycles,0
chafer_nbr,bench_stop_restart_core_cycles,31747
chafer_nbr,bench_stop_restart_word_errors,0
chafer_nbr,bench_weighted_die_gap_cycles,0
chafer_nbr,bench_weighted_die_pause_cycles,0
chafer_nbr,bench_weighted_read_slot_pct,82.52
chafer_nbr,bench_window_end_ns,189521
chafer_nbr,bench_window_start_ns,65412
chafer_nbr,cell_area_um2,850209
chafer_nbr,core_area_um2,6.28621e+06
chafer_nbr,die_area_um2,6.43443e+06
chafer_nbr,excepted_endpoints,2920
chafer_nbr,exceptions,14
chafer_nbr,hold_slack_ns,0.052506
chafer_nbr,max_delays_ns,30
chafer_nbr,period_ns,12.5
chafer_nbr,power_mw,125.961
chafer_nbr,setup_slack_ns,0.124927
chafer_nbr,synth_cells,37701
chafer_nbr,timed_endpoints,93341
chafer_nbr,wire_length_um,4.65802e+06
