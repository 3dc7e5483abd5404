include = ["signoff/spmv_engine.limits.toml", "signoff/spmv_engine.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/spmv_engine.func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "mbist"
sdc = ["constraints/spmv_engine.mbist.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/spmv_engine.shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# the stream budgets of the grade in every mode, and the scan and test ports, which take them too
# (the last scan chain holds the pclk flops and takes the APB budgets)
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "scan_*", "test_mode"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]

# the slice as judged by its own run of the same grade
[[macro]]
name = "spmv_slice"
lef = "build/flow/spmv_slice/views/spmv_slice.lef"
gds = "build/flow/spmv_slice/final.gds"
lib = { slow = "build/flow/spmv_slice/views/spmv_slice_SS.lib", typical = "build/flow/spmv_slice/views/spmv_slice_TT.lib", fast = "build/flow/spmv_slice/views/spmv_slice_FF.lib" }
report = "build/signoff/spmv_slice/report.json"
