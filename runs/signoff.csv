name,figure,value
spmv_slice,bench_back_to_back_gap_cycles,0
spmv_slice,bench_bist_cycles,2592
spmv_slice,bench_cycles,547
spmv_slice,bench_mult_slots_per_cycle,64
spmv_slice,bench_short_rows_mult_slots_per_cycle,44.04
spmv_slice,cell_area_um2,4698.32
spmv_slice,core_area_um2,14254.4
spmv_slice,die_area_um2,14254.4
spmv_slice,excepted_endpoints,0
spmv_slice,exceptions,8
spmv_slice,hold_slack_ns,0.009514
spmv_slice,period_ns,1.111
spmv_slice,power_mw,37.6803
spmv_slice,setup_slack_ns,0.043583
spmv_slice,synth_cells,28210
spmv_slice,timed_endpoints,33365
spmv_slice,wire_length_um,193332
