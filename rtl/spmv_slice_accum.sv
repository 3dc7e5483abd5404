module spmv_slice_accum
  import spmv_slice_pkg::route_t;
#(
  parameter int ROWS = spmv_slice_pkg::ROWS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ROWS-1:0][31:0] lane_sums,
  input  route_t                sum_route,
  output logic                  push,
  output logic [7:0]            push_row,
  output logic [127:0]          push_data
);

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

  // routing of lanes to the block-row accumulators
  logic [3:0]       feed_valid;
  logic [3:0][31:0] feed_value;
  logic [3:0]       feed_row_end;
  logic [2:0]       feed_with_last;
  logic             feed_job_first;

  if (ROWS == 3) begin : g_rotating
    // lanes rotate over the rows, and the select gets its own stage to keep it out of the accumulator loop
    always_ff @(posedge clk) begin
      if (!rst_n)
        feed_valid <= '0;
      else
        feed_valid <= sum_route.valid;
    end

    always_ff @(posedge clk) begin
      for (int r = 0; r < 4; r++) begin
        feed_value[r] <= lane_sums[0];
        for (int i = 1; i < ROWS; i++) begin
          if (sum_route.lane[r] == 2'(i))
            feed_value[r] <= lane_sums[i];
        end
      end
      feed_row_end <= sum_route.row_end;
      feed_with_last <= sum_route.with_last;
      feed_job_first <= sum_route.job_first;
    end
  end else begin : g_fixed
    // block row r always travels on lane r modulo ROWS
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign feed_value[r] = lane_sums[r % ROWS];
    end

    assign feed_valid = sum_route.valid;
    assign feed_row_end = sum_route.row_end;
    assign feed_with_last = sum_route.with_last;
    assign feed_job_first = sum_route.job_first;

    for (genvar r = 0; r < 4; r++) begin : g_check
      lane_fixed : assert property (@(posedge clk) disable iff (!checks_on) !sum_route.valid[r] || sum_route.lane[r] == 2'(r % ROWS));
    end
  end

  // one accumulator per block row
  logic [3:0]       out_valid;
  logic [3:0][31:0] out_value;

  for (genvar r = 0; r < 4; r++) begin : g_row
    spmv_fp32_accum u_accum (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (feed_valid[r]),
      .in_value   (feed_value[r]),
      .in_row_end (feed_row_end[r]),
      .out_valid  (out_valid[r]),
      .out_value  (out_value[r])
    );
  end

  // gather, row 3 is the last row of every block
  assign push = out_valid[3];

  if (ROWS == 4) begin : g_whole_block
    assign push_data = out_value;

    rows_together : assert property (@(posedge clk) disable iff (!checks_on) !out_valid[3] || out_valid == 4'hf);
  end else begin : g_split_block
    // rows that finished before row 3 are held, because the next block may already be
    // updating their accumulators when row 3 finishes
    logic [2:0]       with_last;
    logic [2:0][31:0] held;

    always_ff @(posedge clk) begin
      with_last <= feed_with_last;
    end

    for (genvar r = 0; r < 3; r++) begin : g_held
      always_ff @(posedge clk) begin
        if (out_valid[r])
          held[r] <= out_value[r];
      end

      assign push_data[32*r +: 32] = with_last[r] ? out_value[r] : held[r];
    end

    assign push_data[127:96] = out_value[3];
  end

  // row index within the job
  logic       job_first;
  logic [7:0] row_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      job_first <= 1'b0;
    else
      job_first <= feed_valid[3] & feed_job_first;
  end

  assign push_row = job_first ? 8'd0 : row_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_count <= 8'd0;
    else if (push)
      row_count <= push_row + 8'd1;
    else if (job_first)
      row_count <= 8'd0;
  end

endmodule
