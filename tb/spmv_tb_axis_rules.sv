`timescale 1ns/1ps

module spmv_tb_axis_rules (
  input logic         clk,
  input logic         active,
  input logic         valid,
  input logic         ready,
  input logic [399:0] payload
);

  property valid_known;
    @(posedge clk) disable iff (!active)
      !$isunknown(valid) && !$isunknown(ready);
  endproperty

  property payload_known;
    @(posedge clk) disable iff (!active)
      valid |-> !$isunknown(payload);
  endproperty

  property valid_held;
    @(posedge clk) disable iff (!active)
      valid && !ready |=> valid;
  endproperty

  property payload_held;
    @(posedge clk) disable iff (!active)
      valid && !ready |=> $stable(payload);
  endproperty

  assert property (valid_known)
    else $error("BENCH FAIL %m: tvalid or tready unknown");

  assert property (payload_known)
    else $error("BENCH FAIL %m: payload unknown while tvalid is high");

  assert property (valid_held)
    else $error("BENCH FAIL %m: tvalid dropped before the handshake");

  assert property (payload_held)
    else $error("BENCH FAIL %m: payload changed while tvalid was high and tready low");

endmodule
