name,figure,value
spmv_engine,bench_back_to_back_gap_cycles,0
spmv_engine,bench_bist_cycles,2592
spmv_engine,bench_cycles,547
spmv_engine,bench_mult_slots_per_cycle,64
spmv_engine,bench_short_rows_mult_slots_per_cycle,44.04
spmv_engine,cell_area_um2,4311.04
spmv_engine,core_area_um2,141043
spmv_engine,die_area_um2,141043
spmv_engine,excepted_endpoints,4377
spmv_engine,exceptions,21
spmv_engine,hold_slack_ns,0.01129
spmv_engine,max_delays_ns,12.111
spmv_engine,multicycles,17
spmv_engine,period_ns,1.111
spmv_engine,power_mw,313.755
spmv_engine,setup_slack_ns,0.09218
spmv_engine,synth_cells,14235
spmv_engine,timed_endpoints,35419
spmv_engine,wire_length_um,836184
spmv_engine_1ghz,bench_back_to_back_gap_cycles,0
spmv_engine_1ghz,bench_bist_cycles,2595
spmv_engine_1ghz,bench_cycles,547
spmv_engine_1ghz,bench_mult_slots_per_cycle,64
spmv_engine_1ghz,bench_short_rows_mult_slots_per_cycle,44.04
spmv_engine_1ghz,cell_area_um2,4311.04
spmv_engine_1ghz,core_area_um2,141043
spmv_engine_1ghz,die_area_um2,141043
spmv_engine_1ghz,excepted_endpoints,4377
spmv_engine_1ghz,exceptions,21
spmv_engine_1ghz,hold_slack_ns,0.01129
spmv_engine_1ghz,max_delays_ns,12
spmv_engine_1ghz,multicycles,17
spmv_engine_1ghz,period_ns,1
spmv_engine_1ghz,power_mw,330.933
spmv_engine_1ghz,setup_slack_ns,0.03118
spmv_engine_1ghz,synth_cells,14235
spmv_engine_1ghz,timed_endpoints,35419
spmv_engine_1ghz,wire_length_um,836184
spmv_engine_eco,bench_back_to_back_gap_cycles,0
spmv_engine_eco,bench_bist_cycles,2592
spmv_engine_eco,bench_cycles,547
spmv_engine_eco,bench_mult_slots_per_cycle,64
spmv_engine_eco,bench_short_rows_mult_slots_per_cycle,44.04
spmv_engine_eco,cell_area_um2,4413.25
spmv_engine_eco,core_area_um2,141043
spmv_engine_eco,die_area_um2,141043
spmv_engine_eco,excepted_endpoints,5163
spmv_engine_eco,exceptions,21
spmv_engine_eco,hold_slack_ns,0.01053
spmv_engine_eco,max_delays_ns,12.111
spmv_engine_eco,multicycles,17
spmv_engine_eco,period_ns,1.111
spmv_engine_eco,power_mw,313.873
spmv_engine_eco,setup_slack_ns,0.092243
spmv_engine_eco,synth_cells,14825
spmv_engine_eco,timed_endpoints,36199
spmv_engine_eco,wire_length_um,845338
spmv_engine_eco_1ghz,bench_back_to_back_gap_cycles,0
spmv_engine_eco_1ghz,bench_bist_cycles,2595
spmv_engine_eco_1ghz,bench_cycles,547
spmv_engine_eco_1ghz,bench_mult_slots_per_cycle,64
spmv_engine_eco_1ghz,bench_short_rows_mult_slots_per_cycle,44.04
spmv_engine_eco_1ghz,cell_area_um2,4413.25
spmv_engine_eco_1ghz,core_area_um2,141043
spmv_engine_eco_1ghz,die_area_um2,141043
spmv_engine_eco_1ghz,excepted_endpoints,5163
spmv_engine_eco_1ghz,exceptions,21
spmv_engine_eco_1ghz,hold_slack_ns,0.01053
spmv_engine_eco_1ghz,max_delays_ns,12
spmv_engine_eco_1ghz,multicycles,17
spmv_engine_eco_1ghz,period_ns,1
spmv_engine_eco_1ghz,power_mw,331.071
spmv_engine_eco_1ghz,setup_slack_ns,0.031243
spmv_engine_eco_1ghz,synth_cells,14825
spmv_engine_eco_1ghz,timed_endpoints,36199
spmv_engine_eco_1ghz,wire_length_um,845338
spmv_slice,bench_back_to_back_gap_cycles,0
spmv_slice,bench_bist_cycles,2592
spmv_slice,bench_cycles,547
spmv_slice,bench_mult_slots_per_cycle,64
spmv_slice,bench_short_rows_mult_slots_per_cycle,44.04
spmv_slice,cell_area_um2,4767.91
spmv_slice,core_area_um2,14221
spmv_slice,die_area_um2,14254.4
spmv_slice,excepted_endpoints,0
spmv_slice,exceptions,8
spmv_slice,hold_slack_ns,0.007241
spmv_slice,period_ns,1.111
spmv_slice,power_mw,37.8128
spmv_slice,setup_slack_ns,0.138559
spmv_slice,synth_cells,28910
spmv_slice,timed_endpoints,33365
spmv_slice,wire_length_um,195508
spmv_slice_1ghz,bench_back_to_back_gap_cycles,0
spmv_slice_1ghz,bench_bist_cycles,2595
spmv_slice_1ghz,bench_cycles,547
spmv_slice_1ghz,bench_mult_slots_per_cycle,64
spmv_slice_1ghz,bench_short_rows_mult_slots_per_cycle,44.04
spmv_slice_1ghz,cell_area_um2,4767.91
spmv_slice_1ghz,core_area_um2,14221
spmv_slice_1ghz,die_area_um2,14254.4
spmv_slice_1ghz,excepted_endpoints,0
spmv_slice_1ghz,exceptions,8
spmv_slice_1ghz,hold_slack_ns,0.007241
spmv_slice_1ghz,period_ns,1
spmv_slice_1ghz,power_mw,39.8087
spmv_slice_1ghz,setup_slack_ns,0.027559
spmv_slice_1ghz,synth_cells,28910
spmv_slice_1ghz,timed_endpoints,33365
spmv_slice_1ghz,wire_length_um,195508
