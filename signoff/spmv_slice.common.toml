patience = 2

[files]
synth = "build/flow/spmv_slice/1_synth.v"
def = "build/flow/spmv_slice/final.def"
gds = "build/flow/spmv_slice/final.gds"

# slice port budgets, the same at both grades: every slice port is registered on the slice side, so
# the top owns the wire from its column register and the slice keeps the rest of the cycle (600 ps
# after an input and 400 ps before an output at 1.0 GHz)
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 8

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
