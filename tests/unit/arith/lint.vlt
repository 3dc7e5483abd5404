`verilator_config
// the hidden bit of the low sum is never read, only its carry out
lint_off -rule UNUSEDSIGNAL -file "*/spmv_fp_add_round.sv" -match "*'sum_low'[26]*"
