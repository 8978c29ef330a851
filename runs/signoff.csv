name,figure,value
idf_core,bench_candidates_per_kcycle,128.88
idf_core,bench_cycles,123202
idf_core,bench_lanes,3
idf_core,bench_words_per_candidate,10.97
idf_core,cell_area_um2,14579.6
idf_core,core_area_um2,28393.9
idf_core,die_area_um2,29143.2
idf_core,excepted_endpoints,24
idf_core,exceptions,6
idf_core,hold_slack_ns,0.003334
idf_core,period_ns,0.926
idf_core,power_mw,57.5242
idf_core,setup_slack_ns,0.005057
idf_core,synth_cells,102957
idf_core,timed_endpoints,57406
idf_core,wire_length_um,514407
idf_top,bench_candidates_per_kcycle,128.88
idf_top,bench_cycles,123202
idf_top,bench_lanes,3
idf_top,bench_words_per_candidate,10.97
idf_top,cell_area_um2,11373.7
idf_top,core_area_um2,336570
idf_top,die_area_um2,339133
idf_top,excepted_endpoints,0
idf_top,exceptions,4
idf_top,hold_slack_ns,-0.024227
idf_top,period_ns,0.926
idf_top,power_mw,376.345
idf_top,setup_slack_ns,-0.048481
idf_top,synth_cells,67503
idf_top,throughput_at_four_lanes,171.84
idf_top,timed_endpoints,60106
idf_top,wire_length_um,1.88994e+06
