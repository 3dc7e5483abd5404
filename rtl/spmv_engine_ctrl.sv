module spmv_engine_ctrl
  import spmv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               error_req,
  input  logic [2:0]         error_mask,
  output logic               error_ack,
  output logic               error_clear,
  output logic [2:0]         error_clear_mask,

  input  logic               perf_req,
  input  logic [1:0]         perf_cmd,
  output logic               perf_ack,
  output logic               perf_snapshot,
  output logic               perf_clear,

  input  logic               bist_req,
  output logic               bist_ack,
  output logic               bist_start,
  input  logic               bist_busy,
  input  logic               bist_done,
  input  logic [MACROS-1:0]  bist_fail,
  output logic               bist_finished,
  output logic [MACROS-1:0]  bist_result
);

  // error clear
  logic error_accept;

  spmv_handshake_sink u_error_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (error_req),
    .ready  (1'b1),
    .accept (error_accept),
    .ack    (error_ack)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_clear <= 1'b0;
    end
    else begin
      error_clear <= error_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (error_accept) begin
      error_clear_mask <= error_mask;
    end
  end

  // performance counter requests
  logic       perf_accept;
  logic       perf_strobe_q;
  logic [1:0] perf_cmd_q;

  spmv_handshake_sink u_perf_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (perf_req),
    .ready  (1'b1),
    .accept (perf_accept),
    .ack    (perf_ack)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perf_strobe_q <= 1'b0;
    end
    else begin
      perf_strobe_q <= perf_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (perf_accept) begin
      perf_cmd_q <= perf_cmd;
    end
  end

  assign perf_clear = perf_strobe_q & perf_cmd_q[1];
  assign perf_snapshot = perf_strobe_q & perf_cmd_q[0] & ~perf_cmd_q[1];

  // bist run
  logic bist_accept;
  logic run_q;
  logic finished_q;

  spmv_handshake_sink u_bist_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (bist_req),
    .ready  (~run_q),
    .accept (bist_accept),
    .ack    (bist_ack)
  );

  // finished_q falls on accept, two cycles before the acknowledge rises, so the APB side never
  // takes the level of the previous run for the end of this one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      finished_q <= 1'b0;
      bist_start <= 1'b0;
    end
    else begin
      bist_start <= bist_accept;
      if (bist_accept) begin
        run_q <= 1'b1;
        finished_q <= 1'b0;
      end
      else if (bist_done) begin
        run_q <= 1'b0;
        finished_q <= 1'b1;
      end
    end
  end

  // the result has no reset and changes only on done, while finished_q is low, so it is stable
  // whenever the APB side samples it.
  always_ff @(posedge clk) begin
    if (bist_done) begin
      bist_result <= bist_fail;
    end
  end

  assign bist_finished = finished_q;

  // checks begin at the first reset, since the state before it is unknown. The flag feeds
  // assertions only, and takes a plain always because its initial block is a second writer.
  logic reset_seen;
  logic checks_on;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = reset_seen & rst_n;

  // the controller is idle whenever a start is sent, and ends only a run it was given
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(bist_start && bist_busy));
      assert (!(bist_done && !run_q));
    end
  end

endmodule
