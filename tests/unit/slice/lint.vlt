`verilator_config
// the scan ports are wired by scan insertion
lint_off -rule UNUSEDSIGNAL -file "*/spmv_slice.sv" -match "*'scan_*"
// descriptor bits 63:37 are reserved
lint_off -rule UNUSEDSIGNAL -file "*/spmv_slice_fetch.sv" -match "*'desc_rdata'[63:37]*"
// at ROWS = 4 row issue is wiring only, and the gather needs no per-row tags
lint_off -rule UNUSEDSIGNAL -file "*/spmv_slice_row_issue.sv" -match "*'clk'*"
lint_off -rule UNUSEDSIGNAL -file "*/spmv_slice_row_issue.sv" -match "*'rst_n'*"
lint_off -rule UNUSEDSIGNAL -file "*/spmv_slice_accum.sv" -match "*'feed_with_last'*"
// lanes take only the values and x of the block they carry
lint_off -rule UNUSEDSIGNAL -file "*/spmv_slice_row_issue.sv" -match "*'source'*"
// at ROWS = 3 the accumulator feed rotates its lanes and has no check that the reset flag gates
lint_off -rule UNUSEDSIGNAL -file "*/spmv_slice_accum.sv" -match "*'checks_on'*"
