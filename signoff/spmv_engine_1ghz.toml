include = ["signoff/spmv_engine_1ghz.limits.toml", "signoff/spmv_engine.common.toml"]
design = "designs/spmv_engine_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/spmv_engine.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/spmv_engine.mbist.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/spmv_engine.shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# the stream budgets of the grade in every mode, and the scan and test ports, which take them too
# (the last scan chain holds the pclk flops and takes the APB budgets)
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "scan_*", "test_mode"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# the slice as judged by its own run of the same grade
[[macro]]
name = "spmv_slice"
lef = "build/flow/spmv_slice/views/spmv_slice.lef"
gds = "build/flow/spmv_slice/final.gds"
lib = { slow = "build/flow/spmv_slice/views/spmv_slice_SS.lib", typical = "build/flow/spmv_slice/views/spmv_slice_TT.lib", fast = "build/flow/spmv_slice/views/spmv_slice_FF.lib" }
report = "build/signoff/spmv_slice_1ghz/report.json"
