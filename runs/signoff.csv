name,figure,value
spmv_engine,bench_back_to_back_gap_cycles,0
spmv_engine,bench_bist_cycles,2592
spmv_engine,bench_cycles,547
spmv_engine,bench_mult_slots_per_cycle,64
spmv_engine,bench_short_rows_mult_slots_per_cycle,44.04
spmv_engine,cell_area_um2,4191.24
spmv_engine,core_area_um2,141043
spmv_engine,die_area_um2,141043
spmv_engine,excepted_endpoints,4377
spmv_engine,exceptions,21
spmv_engine,hold_slack_ns,0.010786
spmv_engine,max_delays_ns,12.111
spmv_engine,multicycles,17
spmv_engine,period_ns,1.111
spmv_engine,power_mw,314.479
spmv_engine,setup_slack_ns,0.058265
spmv_engine,synth_cells,14361
spmv_engine,timed_endpoints,35419
spmv_engine,wire_length_um,829951
spmv_slice,bench_back_to_back_gap_cycles,0
spmv_slice,bench_bist_cycles,2592
spmv_slice,bench_cycles,547
spmv_slice,bench_mult_slots_per_cycle,64
spmv_slice,bench_short_rows_mult_slots_per_cycle,44.04
spmv_slice,cell_area_um2,4723.13
spmv_slice,core_area_um2,14221
spmv_slice,die_area_um2,14254.4
spmv_slice,excepted_endpoints,0
spmv_slice,exceptions,8
spmv_slice,hold_slack_ns,0.010521
spmv_slice,period_ns,1.111
spmv_slice,power_mw,37.9268
spmv_slice,setup_slack_ns,0.029049
spmv_slice,synth_cells,28210
spmv_slice,timed_endpoints,33365
spmv_slice,wire_length_um,246842
