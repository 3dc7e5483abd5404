module spmv_handshake_src (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,
  input  logic start,
  input  logic ack,
  output logic req,
  output logic done,
  output logic cut
);

  logic ack_sync;
  logic req_q;
  logic ready;

  spmv_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign ready = peer_rst_n & ~req_q & ~ack_sync;
  assign done = peer_rst_n & req_q & ack_sync;
  assign cut = ~peer_rst_n & req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end
    else if (done || cut) begin
      req_q <= 1'b0;
    end
    else if (start && ready) begin
      req_q <= 1'b1;
    end
  end

  assign req = req_q;

endmodule
