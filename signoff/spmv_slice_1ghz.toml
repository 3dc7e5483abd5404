include = ["signoff/spmv_slice_1ghz.limits.toml", "signoff/spmv_slice.common.toml"]
design = "designs/spmv_slice_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/spmv_slice.func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "mbist"
sdc = ["constraints/spmv_slice.mbist.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/spmv_slice.shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }
