include = ["signoff/spmv_engine_eco_1ghz.limits.toml", "signoff/spmv_engine_eco.common.toml"]
design = "designs/spmv_engine_eco_1ghz.json"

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

# the released top's routed layout is the start; the ECO adds the stall counter's registers, which join
# existing clock leaves and scan chains, and moves or resizes no released cell
[frozen]
start = "build/flow/spmv_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_perf.stall_q*", "u_perf.stall_span_q*", "u_perf.stalls_q*", "u_perf.stalls*", "u_apb.perf_stalls_q*"]
reason = "the 129 registers of PERF_STALLS are new sinks on leaves of the released clk and pclk trees"

# the ECO's own targets, from the estimate in the specification: 558 cells from the gate change and
# at most 300 buffers from repair; no released cell moved, removed or resized
[[goal]]
figure = "cells_added"
max = 860

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
