name,figure,value
blm,bench_cycles,64255
blm,bench_idle_end_ns,1296.25
blm,bench_idle_start_ns,590.652
blm,bench_load_end_ns,5277.01
blm,bench_load_start_ns,2454.61
blm,bench_peak_prims_per_kcycle,1000
blm,bench_short_tile_prims_per_kcycle,28
blm,bench_short_tiles_per_kcycle,13
blm,cell_area_um2,11020.3
blm,cell_power_mw,20.1438
blm,core_area_um2,44162.7
blm,die_area_um2,46008.4
blm,excepted_endpoints,1148
blm,exceptions,10
blm,hold_slack_ns,0.012925
blm,max_delays_ns,1.176
blm,period_ns,1.176
blm,power_mw,114.182
blm,setup_slack_ns,0.17066
blm,synth_cells,59455
blm,timed_endpoints,66366
blm,wire_length_um,568865
