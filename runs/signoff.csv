name,figure,value
kladno_ces,bench_cpl_to_sem_cycles,5
kladno_ces,bench_cycles,24476
kladno_ces,bench_cycles_per_chunk,2
kladno_ces,bench_head_to_chunk_cycles,8
kladno_ces,bench_rounds,40
kladno_ces,bench_share_error_pct,0
kladno_ces,cell_area_um2,9369.98
kladno_ces,core_area_um2,47922
kladno_ces,die_area_um2,49831.5
kladno_ces,excepted_endpoints,0
kladno_ces,exceptions,2
kladno_ces,hold_slack_ns,0.004414
kladno_ces,period_ns,1.176
kladno_ces,power_mw,92.3882
kladno_ces,setup_slack_ns,0.031462
kladno_ces,synth_cells,52376
kladno_ces,timed_endpoints,60420
kladno_ces,wire_length_um,633629
