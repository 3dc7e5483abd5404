patience = 4

# the ECO's layout, and the patched RTL synthesized with the released top's script
[files]
synth = "build/flow/spmv_engine_eco/1_synth.v"
def = "build/flow/spmv_engine_eco/final.def"
gds = "build/flow/spmv_engine_eco/final.gds"

# port drive and load in every mode, and the APB budgets again in scan shift (the last scan chain holds the
# pclk flops and takes the APB budgets)
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 8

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

# structure
[[allow]]
what = "constant_output"
names = ["m_axis_tlast"]
reason = "every row leaves as a one-beat packet, so tlast is high on every beat"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and no register has a writable bit above bit 2"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.stage_q", "u_reset_core_pclk.stage_q"]
reason = "rst_n is released through a two-flop synchronizer in the clk domain, and seen in the pclk domain through a second one"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_pclk.stage_q"]
reason = "presetn is released through a two-flop synchronizer in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.g_handshake[*].u_src.req_q", "u_ctrl.finished_q", "u_ctrl.u_bist_sink.ack_q[1]", "u_ctrl.u_error_sink.ack_q[1]", "u_ctrl.u_perf_sink.ack_q[1]", "u_dispatch.error_q", "u_dispatch.held_q", "u_dispatch.pend_valid_q", "u_dispatch.run_valid_q"]
reason = "handshake requests and acknowledges and status levels, each bit on its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.perf_cmd", "u_apb.error_mask", "u_perf.rows", "u_perf.cycles", "u_perf.stalls", "u_ctrl.bist_result"]
reason = "held while the handshake that carries them is up, and sampled only on its synchronized request or acknowledge"

# the synchronizer output asserts the domain's synchronous reset at once, through its clear; every register
# it reaches stays in reset for at least two more edges after the release, so no value taken in the
# assertion cycle survives; the handshake outputs drop in that cycle through the same path
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
reason = "reset assertion through the synchronizer's clear, held for at least two edges after release"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
