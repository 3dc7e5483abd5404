module spmv_slice_crossbar (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               aligned_valid,
  input  logic [255:0]       aligned,
  input  logic [15:1][3:0]   prefix,
  input  logic [15:0]        aligned_bitmap,
  input  logic [63:0]        aligned_x,
  input  logic               aligned_row_end,
  input  logic               aligned_job_first,
  output logic               dense_valid,
  output logic [255:0]       dense,
  output logic [15:0]        dense_present,
  output logic [63:0]        dense_x,
  output logic               dense_row_end,
  output logic               dense_job_first
);

  logic [15:0][15:0] lanes;
  logic [15:0][15:0] steered;

  assign lanes = aligned;

  // position p takes packed value prefix[p], which never exceeds p, and its select is cut to that range
  for (genvar p = 0; p < 16; p++) begin : g_position
    localparam int BITS = (p < 2) ? 1 : (p < 4) ? 2 : (p < 8) ? 3 : 4;
    if (p == 0) begin : g_first
      assign steered[p] = lanes[0];
    end else begin : g_select
      assign steered[p] = lanes[prefix[p][BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dense_valid <= 1'b0;
    else
      dense_valid <= aligned_valid;
  end

  always_ff @(posedge clk) begin
    dense <= steered;
    dense_present <= aligned_bitmap;
    dense_x <= aligned_x;
    dense_row_end <= aligned_row_end;
    dense_job_first <= aligned_job_first;
  end

endmodule
