name,figure,value
blm,bench_cycles,64255
blm,bench_idle_end_ns,1296.25
blm,bench_idle_start_ns,590.652
blm,bench_load_end_ns,5277.01
blm,bench_load_start_ns,2454.61
blm,bench_peak_prims_per_kcycle,1000
blm,bench_short_tile_prims_per_kcycle,28
blm,bench_short_tiles_per_kcycle,13
blm,cell_area_um2,10743.3
blm,core_area_um2,44162.7
blm,die_area_um2,46008.4
blm,excepted_endpoints,1148
blm,exceptions,10
blm,hold_slack_ns,0.013454
blm,max_delays_ns,1.176
blm,period_ns,1.176
blm,power_mw,123.179
blm,setup_slack_ns,0.141542
blm,synth_cells,59733
blm,timed_endpoints,66086
blm,wire_length_um,557636
blm-rev2,bench_cycles,64255
blm-rev2,bench_idle_end_ns,1296.25
blm-rev2,bench_idle_start_ns,590.652
blm-rev2,bench_load_end_ns,5277.01
blm-rev2,bench_load_start_ns,2454.61
blm-rev2,bench_peak_prims_per_kcycle,1000
blm-rev2,bench_short_tile_prims_per_kcycle,28
blm-rev2,bench_short_tiles_per_kcycle,13
blm-rev2,cell_area_um2,10743.3
blm-rev2,core_area_um2,44162.7
blm-rev2,die_area_um2,46008.4
blm-rev2,excepted_endpoints,1148
blm-rev2,exceptions,10
blm-rev2,hold_slack_ns,0.01347
blm-rev2,max_delays_ns,1.176
blm-rev2,period_ns,1.176
blm-rev2,power_mw,123.18
blm-rev2,setup_slack_ns,0.141542
blm-rev2,synth_cells,59119
blm-rev2,timed_endpoints,66086
blm-rev2,wire_length_um,557968
