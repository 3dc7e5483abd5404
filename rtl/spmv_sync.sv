module spmv_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset, so the output always follows the source, also straight after a local reset
  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], d};
  end

  assign q = stage_q[1];

endmodule
