include = "signoff/spmv_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/spmv_engine/1_synth.v"
def = "build/flow/spmv_engine/final.def"
gds = "build/flow/spmv_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_engine.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/spmv_engine.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_engine.shift.sdc"]

# port drive and load in every mode, the stream and APB budgets again in scan shift, and the scan and
# test ports, which take the core budgets (the last scan chain holds the pclk flops and takes the APB one)
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "scan_*", "test_mode"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "spmv_slice"
lef = "build/flow/spmv_slice/views/spmv_slice.lef"
gds = "build/flow/spmv_slice/final.gds"
lib = { slow = "build/flow/spmv_slice/views/spmv_slice_SS.lib", typical = "build/flow/spmv_slice/views/spmv_slice_TT.lib", fast = "build/flow/spmv_slice/views/spmv_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
