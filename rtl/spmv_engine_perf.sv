module spmv_engine_perf
  import spmv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SLICES-1:0][2:0] job_retire,
  input  logic                  snapshot,
  input  logic                  clear,
  output logic [31:0]           rows,
  output logic [31:0]           cycles
);

  // retirement sum, two stages
  logic [SLICES-1:0][2:0] retire_q;
  logic [5:0]             total;
  logic [5:0]             total_q;

  always_comb begin
    total = '0;
    for (int s = 0; s < SLICES; s++) begin
      total = total + 6'(retire_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= '0;
      total_q <= '0;
    end
    else begin
      retire_q <= job_retire;
      total_q <= total;
    end
  end

  // counters
  logic        started_q;
  logic [31:0] rows_q;
  logic [31:0] span_q;
  logic [31:0] cycles_q;
  logic [31:0] span_next;
  logic        retiring;

  assign retiring = total_q != '0;
  assign span_next = started_q ? span_q + 32'd1 : 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      started_q <= 1'b0;
      rows_q <= '0;
      span_q <= '0;
      cycles_q <= '0;
    end
    else begin
      if (retiring) begin
        started_q <= 1'b1;
        rows_q <= rows_q + 32'(total_q);
        cycles_q <= span_next;
      end
      if (retiring || started_q) begin
        span_q <= span_next;
      end
    end
  end

  // the snapshot has no reset, so a core reset never changes it while the APB side may sample it.
  always_ff @(posedge clk) begin
    if (clear) begin
      rows <= '0;
      cycles <= '0;
    end
    else if (snapshot) begin
      rows <= rows_q;
      cycles <= cycles_q;
    end
  end

endmodule
