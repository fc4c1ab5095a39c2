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
kladno_ces,cell_area_um2,9413.4
kladno_ces,core_area_um2,47922
kladno_ces,die_area_um2,49831.5
kladno_ces,excepted_endpoints,0
kladno_ces,exceptions,2
kladno_ces,hold_slack_ns,0.008309
kladno_ces,period_ns,1.176
kladno_ces,power_mw,93.7343
kladno_ces,setup_slack_ns,0.021031
kladno_ces,synth_cells,52376
kladno_ces,timed_endpoints,60420
kladno_ces,wire_length_um,633812
