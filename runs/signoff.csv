name,figure,value
idf_core,bench_candidates_per_kcycle,113.21
idf_core,bench_cycles,139120
idf_core,bench_lanes,3
idf_core,bench_words_per_candidate,10.97
idf_core,cell_area_um2,13875.9
idf_core,core_area_um2,27453.3
idf_core,die_area_um2,28187.7
idf_core,excepted_endpoints,0
idf_core,exceptions,4
idf_core,hold_slack_ns,0.004162
idf_core,period_ns,0.926
idf_core,power_mw,55.4072
idf_core,setup_slack_ns,0.006249
idf_core,synth_cells,98652
idf_core,timed_endpoints,54432
idf_core,wire_length_um,490865
