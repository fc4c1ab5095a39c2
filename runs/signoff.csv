name,figure,value
kladno_ces,bench_cpl_to_sem_cycles,5
kladno_ces,bench_cycles,240997
kladno_ces,bench_cycles_per_chunk,2
kladno_ces,bench_head_to_chunk_cycles,8
kladno_ces,bench_rounds,40
kladno_ces,bench_share_error_pct,0.687
kladno_ces,bench_window_cycles,216936
kladno_ces,bench_window_end_ns,270237
kladno_ces,bench_window_start_ns,15119.8
kladno_ces,cell_area_um2,9413.84
kladno_ces,core_area_um2,47922
kladno_ces,die_area_um2,49831.5
kladno_ces,excepted_endpoints,0
kladno_ces,exceptions,2
kladno_ces,hold_slack_ns,0.007003
kladno_ces,period_ns,1.176
kladno_ces,power_mw,93.3962
kladno_ces,setup_slack_ns,0.042818
kladno_ces,synth_cells,52260
kladno_ces,timed_endpoints,60420
kladno_ces,wire_length_um,636961
kladno_ces_1ghz,bench_cpl_to_sem_cycles,5
kladno_ces_1ghz,bench_cycles,240997
kladno_ces_1ghz,bench_cycles_per_chunk,2
kladno_ces_1ghz,bench_head_to_chunk_cycles,8
kladno_ces_1ghz,bench_rounds,40
kladno_ces_1ghz,bench_share_error_pct,0.687
kladno_ces_1ghz,bench_window_cycles,216936
kladno_ces_1ghz,bench_window_end_ns,229793
kladno_ces_1ghz,bench_window_start_ns,12857
kladno_ces_1ghz,cell_area_um2,9284.86
kladno_ces_1ghz,core_area_um2,47922
kladno_ces_1ghz,die_area_um2,49831.5
kladno_ces_1ghz,excepted_endpoints,0
kladno_ces_1ghz,exceptions,2
kladno_ces_1ghz,hold_slack_ns,0.001906
kladno_ces_1ghz,metal_only_cell_changes,0
kladno_ces_1ghz,period_ns,1
kladno_ces_1ghz,power_mw,109.994
kladno_ces_1ghz,setup_slack_ns,0.007452
kladno_ces_1ghz,synth_cells,53448
kladno_ces_1ghz,timed_endpoints,60420
kladno_ces_1ghz,wire_length_um,649711
kladno_ces_1ghz_eco,bench_cpl_to_sem_cycles,5
kladno_ces_1ghz_eco,bench_cycles,240997
kladno_ces_1ghz_eco,bench_cycles_per_chunk,2
kladno_ces_1ghz_eco,bench_head_to_chunk_cycles,8
kladno_ces_1ghz_eco,bench_rounds,40
kladno_ces_1ghz_eco,bench_share_error_pct,0.687
kladno_ces_1ghz_eco,bench_window_cycles,216936
kladno_ces_1ghz_eco,bench_window_end_ns,229793
kladno_ces_1ghz_eco,bench_window_start_ns,12857
kladno_ces_1ghz_eco,cell_area_um2,9284.86
kladno_ces_1ghz_eco,core_area_um2,47922
kladno_ces_1ghz_eco,die_area_um2,49831.5
kladno_ces_1ghz_eco,excepted_endpoints,0
kladno_ces_1ghz_eco,exceptions,2
kladno_ces_1ghz_eco,hold_slack_ns,0.001811
kladno_ces_1ghz_eco,metal_only_cell_changes,0
kladno_ces_1ghz_eco,period_ns,1
kladno_ces_1ghz_eco,power_mw,110.015
kladno_ces_1ghz_eco,setup_slack_ns,0.005431
kladno_ces_1ghz_eco,synth_cells,53396
kladno_ces_1ghz_eco,timed_endpoints,60420
kladno_ces_1ghz_eco,wire_length_um,651052
kladno_ces_compact,bench_cpl_to_sem_cycles,5
kladno_ces_compact,bench_cycles,240997
kladno_ces_compact,bench_cycles_per_chunk,2
kladno_ces_compact,bench_head_to_chunk_cycles,8
kladno_ces_compact,bench_rounds,40
kladno_ces_compact,bench_share_error_pct,0.687
kladno_ces_compact,bench_window_cycles,216936
kladno_ces_compact,bench_window_end_ns,270237
kladno_ces_compact,bench_window_start_ns,15119.8
kladno_ces_compact,cell_area_um2,9316.59
kladno_ces_compact,core_area_um2,41736.4
kladno_ces_compact,die_area_um2,43519.4
kladno_ces_compact,excepted_endpoints,0
kladno_ces_compact,exceptions,2
kladno_ces_compact,hold_slack_ns,0.007464
kladno_ces_compact,period_ns,1.176
kladno_ces_compact,power_mw,93.677
kladno_ces_compact,setup_slack_ns,0.047787
kladno_ces_compact,synth_cells,52433
kladno_ces_compact,timed_endpoints,60420
kladno_ces_compact,wire_length_um,681873
kladno_ces_deep,bench_backlog_cycles_per_chunk,2
kladno_ces_deep,bench_backlog_least_queued,256
kladno_ces_deep,bench_backlog_least_unstarted,32
kladno_ces_deep,bench_backlog_rounds,12
kladno_ces_deep,bench_backlog_share_error_pct,0.117
kladno_ces_deep,bench_cpl_to_sem_cycles,5
kladno_ces_deep,bench_cycles,240997
kladno_ces_deep,bench_cycles_per_chunk,2
kladno_ces_deep,bench_head_to_chunk_cycles,8
kladno_ces_deep,bench_rounds,40
kladno_ces_deep,bench_share_error_pct,0.687
kladno_ces_deep,bench_window_cycles,216936
kladno_ces_deep,bench_window_end_ns,270237
kladno_ces_deep,bench_window_start_ns,15119.8
kladno_ces_deep,cell_area_um2,9443.89
kladno_ces_deep,core_area_um2,67212.6
kladno_ces_deep,die_area_um2,69470.8
kladno_ces_deep,excepted_endpoints,0
kladno_ces_deep,exceptions,2
kladno_ces_deep,hold_slack_ns,0.005637
kladno_ces_deep,period_ns,1.176
kladno_ces_deep,power_mw,115.199
kladno_ces_deep,setup_slack_ns,0.069653
kladno_ces_deep,synth_cells,52889
kladno_ces_deep,timed_endpoints,60676
kladno_ces_deep,wire_length_um,792720
kladno_ces_eco,bench_cpl_to_sem_cycles,5
kladno_ces_eco,bench_cycles,240997
kladno_ces_eco,bench_cycles_per_chunk,2
kladno_ces_eco,bench_head_to_chunk_cycles,8
kladno_ces_eco,bench_rounds,40
kladno_ces_eco,bench_share_error_pct,0.687
kladno_ces_eco,bench_window_cycles,216936
kladno_ces_eco,bench_window_end_ns,270237
kladno_ces_eco,bench_window_start_ns,15119.8
kladno_ces_eco,cell_area_um2,9414.89
kladno_ces_eco,core_area_um2,47922
kladno_ces_eco,die_area_um2,49831.5
kladno_ces_eco,eco_changed_cells,35
kladno_ces_eco,excepted_endpoints,0
kladno_ces_eco,exceptions,2
kladno_ces_eco,hold_slack_ns,0.006754
kladno_ces_eco,period_ns,1.176
kladno_ces_eco,power_mw,93.4927
kladno_ces_eco,setup_slack_ns,0.042822
kladno_ces_eco,synth_cells,52710
kladno_ces_eco,timed_endpoints,60420
kladno_ces_eco,wire_length_um,638644
kladno_ces_lp,bench_cpl_to_sem_cycles,5
kladno_ces_lp,bench_cycles,240997
kladno_ces_lp,bench_cycles_per_chunk,2
kladno_ces_lp,bench_head_to_chunk_cycles,8
kladno_ces_lp,bench_rounds,40
kladno_ces_lp,bench_share_error_pct,0.687
kladno_ces_lp,bench_window_cycles,216936
kladno_ces_lp,bench_window_end_ns,270237
kladno_ces_lp,bench_window_start_ns,15119.8
kladno_ces_lp,cell_area_um2,9461.71
kladno_ces_lp,core_area_um2,41736.4
kladno_ces_lp,die_area_um2,43519.4
kladno_ces_lp,excepted_endpoints,0
kladno_ces_lp,exceptions,2
kladno_ces_lp,hold_slack_ns,0.007448
kladno_ces_lp,period_ns,1.176
kladno_ces_lp,power_mw,66.8737
kladno_ces_lp,setup_slack_ns,0.024197
kladno_ces_lp,synth_cells,52505
kladno_ces_lp,timed_endpoints,60452
kladno_ces_lp,wire_length_um,696535
