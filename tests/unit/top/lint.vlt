`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/spmv_engine.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spmv_apb.sv" -match "*'apb_paddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spmv_apb.sv" -match "*'apb_pwdata'*"
