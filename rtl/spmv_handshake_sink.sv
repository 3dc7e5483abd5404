module spmv_handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic ready,
  output logic accept,
  output logic ack
);

  logic       req_sync;
  logic       armed_q;
  logic       taken_q;
  logic [1:0] ack_q;

  spmv_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // a request still high from before a reset is never taken, because the sink arms only after
  // it has seen the request low.
  assign accept = armed_q & req_sync & ~taken_q & ready;

  // ack rises two cycles after accept, so the action taken on accept is visible first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      taken_q <= 1'b0;
      ack_q <= 2'b00;
    end
    else begin
      armed_q <= armed_q | ~req_sync;
      taken_q <= taken_q ? req_sync : accept;
      ack_q <= {ack_q[0], taken_q} & {2{req_sync}};
    end
  end

  assign ack = ack_q[1];

endmodule
