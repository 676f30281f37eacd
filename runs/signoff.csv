name,figure,value
labasa_pnc,bench_latency_cycles,3734
labasa_pnc,bench_symbol_cycles,4578
labasa_pnc,cell_area_um2,9098.85
labasa_pnc,core_area_um2,47588.8
labasa_pnc,die_area_um2,49532.7
labasa_pnc,excepted_endpoints,172
labasa_pnc,exceptions,11
labasa_pnc,hold_slack_ns,0.004575
labasa_pnc,max_delays_ns,6.795
labasa_pnc,period_ns,0.909
labasa_pnc,power_mw,136.308
labasa_pnc,setup_slack_ns,0.04529
labasa_pnc,synth_cells,52885
labasa_pnc,timed_endpoints,54757
labasa_pnc,wire_length_um,500359
labasa_pnc_compact,bench_latency_cycles,3734
labasa_pnc_compact,bench_symbol_cycles,4578
labasa_pnc_compact,cell_area_um2,9240.5
labasa_pnc_compact,core_area_um2,37635.1
labasa_pnc_compact,die_area_um2,39366
labasa_pnc_compact,excepted_endpoints,168
labasa_pnc_compact,exceptions,11
labasa_pnc_compact,hold_slack_ns,0.004863
labasa_pnc_compact,max_delays_ns,6.795
labasa_pnc_compact,period_ns,0.909
labasa_pnc_compact,power_mw,136.121
labasa_pnc_compact,setup_slack_ns,0.045248
labasa_pnc_compact,synth_cells,52823
labasa_pnc_compact,timed_endpoints,54772
labasa_pnc_compact,wire_length_um,493586
labasa_pnc_compact_gated,bench_latency_cycles,3734
labasa_pnc_compact_gated,bench_symbol_cycles,4578
labasa_pnc_compact_gated,cell_area_um2,9224.15
labasa_pnc_compact_gated,core_area_um2,37635.1
labasa_pnc_compact_gated,die_area_um2,39366
labasa_pnc_compact_gated,excepted_endpoints,168
labasa_pnc_compact_gated,exceptions,11
labasa_pnc_compact_gated,hold_slack_ns,0.006323
labasa_pnc_compact_gated,max_delays_ns,6.795
labasa_pnc_compact_gated,period_ns,0.909
labasa_pnc_compact_gated,power_mw,103.628
labasa_pnc_compact_gated,setup_slack_ns,0.047456
labasa_pnc_compact_gated,synth_cells,52770
labasa_pnc_compact_gated,timed_endpoints,54814
labasa_pnc_compact_gated,wire_length_um,502466
labasa_pnc_compact_repair,bench_latency_cycles,3734
labasa_pnc_compact_repair,bench_symbol_cycles,4578
labasa_pnc_compact_repair,cell_area_um2,9285.61
labasa_pnc_compact_repair,core_area_um2,37635.1
labasa_pnc_compact_repair,die_area_um2,39366
labasa_pnc_compact_repair,excepted_endpoints,186
labasa_pnc_compact_repair,exceptions,11
labasa_pnc_compact_repair,hold_slack_ns,0.006052
labasa_pnc_compact_repair,max_delays_ns,6.795
labasa_pnc_compact_repair,period_ns,0.909
labasa_pnc_compact_repair,power_mw,103.826
labasa_pnc_compact_repair,setup_slack_ns,0.044822
labasa_pnc_compact_repair,synth_cells,53009
labasa_pnc_compact_repair,timed_endpoints,54828
labasa_pnc_compact_repair,wire_length_um,508798
labasa_pnc_eco,bench_latency_cycles,3734
labasa_pnc_eco,bench_symbol_cycles,4578
labasa_pnc_eco,cell_area_um2,9102.57
labasa_pnc_eco,core_area_um2,47588.8
labasa_pnc_eco,die_area_um2,49532.7
labasa_pnc_eco,excepted_endpoints,172
labasa_pnc_eco,exceptions,11
labasa_pnc_eco,hold_slack_ns,0.004328
labasa_pnc_eco,max_delays_ns,6.795
labasa_pnc_eco,period_ns,0.909
labasa_pnc_eco,power_mw,136.312
labasa_pnc_eco,setup_slack_ns,0.04529
labasa_pnc_eco,synth_cells,52973
labasa_pnc_eco,timed_endpoints,54767
labasa_pnc_eco,wire_length_um,501801
labasa_pnc_metal,bench_latency_cycles,3734
labasa_pnc_metal,bench_symbol_cycles,4578
labasa_pnc_metal,cell_area_um2,9248.24
labasa_pnc_metal,core_area_um2,47588.8
labasa_pnc_metal,die_area_um2,49532.7
labasa_pnc_metal,excepted_endpoints,172
labasa_pnc_metal,exceptions,11
labasa_pnc_metal,hold_slack_ns,0.00433
labasa_pnc_metal,max_delays_ns,6.795
labasa_pnc_metal,period_ns,0.909
labasa_pnc_metal,power_mw,136.316
labasa_pnc_metal,setup_slack_ns,0.045287
labasa_pnc_metal,synth_cells,52823
labasa_pnc_metal,timed_endpoints,54772
labasa_pnc_metal,wire_length_um,502911
labasa_pnc_spares,bench_latency_cycles,3734
labasa_pnc_spares,bench_symbol_cycles,4578
labasa_pnc_spares,cell_area_um2,9248.24
labasa_pnc_spares,core_area_um2,47588.8
labasa_pnc_spares,die_area_um2,49532.7
labasa_pnc_spares,excepted_endpoints,172
labasa_pnc_spares,exceptions,11
labasa_pnc_spares,hold_slack_ns,0.004327
labasa_pnc_spares,max_delays_ns,6.795
labasa_pnc_spares,period_ns,0.909
labasa_pnc_spares,power_mw,136.315
labasa_pnc_spares,setup_slack_ns,0.045287
labasa_pnc_spares,synth_cells,52973
labasa_pnc_spares,timed_endpoints,54767
labasa_pnc_spares,wire_length_um,502739
