module spmv_slice_mult_array
  import spmv_slice_pkg::route_t;
  import spmv_fp_pkg::MUL_LATENCY;
  import spmv_fp_pkg::ADD_LATENCY;
#(
  parameter int ROWS = spmv_slice_pkg::ROWS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ROWS-1:0][63:0] lane_values,
  input  logic [ROWS-1:0][3:0]  lane_present,
  input  logic [ROWS-1:0][63:0] lane_x,
  input  route_t                route,
  output logic [ROWS-1:0][31:0] lane_sums,
  output route_t                sum_route
);

  localparam int DELAY = MUL_LATENCY + 2 * ADD_LATENCY;

  for (genvar i = 0; i < ROWS; i++) begin : g_lane
    logic [3:0][31:0] products;

    for (genvar c = 0; c < 4; c++) begin : g_column
      spmv_bf16_mul u_mul (
        .clk     (clk),
        .a       (lane_values[i][16*c +: 16]),
        .b       (lane_x[i][16*c +: 16]),
        .present (lane_present[i][c]),
        .product (products[c])
      );
    end

    spmv_row_sum u_row_sum (
      .clk (clk),
      .p0  (products[0]),
      .p1  (products[1]),
      .p2  (products[2]),
      .p3  (products[3]),
      .sum (lane_sums[i])
    );
  end

  // routing follows the sums
  route_t [DELAY-1:0] delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < DELAY; d++)
        delayed[d].valid <= '0;
    end else begin
      delayed[0].valid <= route.valid;
      for (int d = 1; d < DELAY; d++)
        delayed[d].valid <= delayed[d-1].valid;
    end
  end

  always_ff @(posedge clk) begin
    delayed[0].lane <= route.lane;
    delayed[0].row_end <= route.row_end;
    delayed[0].with_last <= route.with_last;
    delayed[0].job_first <= route.job_first;
    for (int d = 1; d < DELAY; d++) begin
      delayed[d].lane <= delayed[d-1].lane;
      delayed[d].row_end <= delayed[d-1].row_end;
      delayed[d].with_last <= delayed[d-1].with_last;
      delayed[d].job_first <= delayed[d-1].job_first;
    end
  end

  assign sum_route = delayed[DELAY-1];

endmodule
