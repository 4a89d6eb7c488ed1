name,figure,value
blm,bench_cycles,64255
blm,bench_idle_end_ns,1296.25
blm,bench_idle_start_ns,590.652
blm,bench_load_end_ns,5277.01
blm,bench_load_start_ns,2454.61
blm,bench_peak_prims_per_kcycle,1000
blm,bench_short_tile_prims_per_kcycle,28
blm,bench_short_tiles_per_kcycle,13
blm,cell_area_um2,10901.6
blm,cell_power_mw,19.6584
blm,core_area_um2,44162.7
blm,die_area_um2,46008.4
blm,excepted_endpoints,1715
blm,exceptions,12
blm,hold_slack_ns,0.00817
blm,max_delays_ns,1.176
blm,period_ns,1.176
blm,power_mw,113.676
blm,setup_slack_ns,0.251403
blm,synth_cells,56990
blm,timed_endpoints,66366
blm,wire_length_um,568585
blm_1000,bench_cycles,64443
blm_1000,bench_idle_end_ns,1172.3
blm_1000,bench_idle_start_ns,572.3
blm_1000,bench_load_end_ns,4561.3
blm_1000,bench_load_start_ns,2161.3
blm_1000,bench_peak_prims_per_kcycle,1000
blm_1000,bench_short_tile_prims_per_kcycle,28
blm_1000,bench_short_tiles_per_kcycle,13
blm_1000,cell_area_um2,10901.6
blm_1000,cell_power_mw,23.0749
blm_1000,core_area_um2,44162.7
blm_1000,die_area_um2,46008.4
blm_1000,excepted_endpoints,1715
blm_1000,exceptions,12
blm_1000,hold_slack_ns,0.00817
blm_1000,max_delays_ns,1
blm_1000,period_ns,1
blm_1000,power_mw,133.341
blm_1000,setup_slack_ns,0.075403
blm_1000,synth_cells,56990
blm_1000,timed_endpoints,66366
blm_1000,wire_length_um,568585
blm_t32,bench_cycles,36729
blm_t32,bench_idle_end_ns,1296.25
blm_t32,bench_idle_start_ns,590.652
blm_t32,bench_load_end_ns,5277.01
blm_t32,bench_load_start_ns,2454.61
blm_t32,bench_peak_prims_per_kcycle,1000
blm_t32,bench_short_tile_prims_per_kcycle,29
blm_t32,bench_short_tiles_per_kcycle,13
blm_t32,cell_area_um2,11274.8
blm_t32,cell_power_mw,20.2447
blm_t32,core_area_um2,45163
blm_t32,die_area_um2,47029.2
blm_t32,excepted_endpoints,1715
blm_t32,exceptions,12
blm_t32,hold_slack_ns,0.009583
blm_t32,max_delays_ns,1.176
blm_t32,period_ns,1.176
blm_t32,power_mw,114.261
blm_t32,setup_slack_ns,0.226323
blm_t32,synth_cells,60652
blm_t32,timed_endpoints,68058
blm_t32,wire_length_um,574731
blm_t32_1000,bench_cycles,36903
blm_t32_1000,bench_idle_end_ns,1172.3
blm_t32_1000,bench_idle_start_ns,572.3
blm_t32_1000,bench_load_end_ns,4561.3
blm_t32_1000,bench_load_start_ns,2161.3
blm_t32_1000,bench_peak_prims_per_kcycle,1000
blm_t32_1000,bench_short_tile_prims_per_kcycle,29
blm_t32_1000,bench_short_tiles_per_kcycle,13
blm_t32_1000,cell_area_um2,11274.8
blm_t32_1000,cell_power_mw,23.7646
blm_t32_1000,core_area_um2,45163
blm_t32_1000,die_area_um2,47029.2
blm_t32_1000,excepted_endpoints,1715
blm_t32_1000,exceptions,12
blm_t32_1000,hold_slack_ns,0.009583
blm_t32_1000,max_delays_ns,1
blm_t32_1000,period_ns,1
blm_t32_1000,power_mw,134.03
blm_t32_1000,setup_slack_ns,0.050323
blm_t32_1000,synth_cells,60652
blm_t32_1000,timed_endpoints,68058
blm_t32_1000,wire_length_um,574731
