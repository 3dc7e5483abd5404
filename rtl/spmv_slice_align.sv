module spmv_slice_align
  import spmv_slice_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               block_valid,
  input  request_t           block,
  input  logic [63:0]        x_captured,
  input  logic [255:0]       newest,
  input  logic [255:0]       oldest,
  output logic               aligned_valid,
  output logic [255:0]       aligned,
  output logic [15:1][3:0]   prefix,
  output logic [15:0]        aligned_bitmap,
  output logic [63:0]        aligned_x,
  output logic               aligned_row_end,
  output logic               aligned_job_first
);

  // lane j holds a value of the block's first line when j >= shift, else of its second line
  logic [15:0] from_newest;

  always_comb begin
    for (int j = 0; j < 16; j++)
      from_newest[j] = (4'(j) >= block.shift) ? block.first_newest : ~block.first_newest;
  end

  // values before each bitmap nibble, so that the prefix sums take one small add in the next cycle
  logic [3:0][3:0] base;

  always_comb begin
    logic [2:0][2:0] nibble_count;
    for (int n = 0; n < 3; n++)
      nibble_count[n] = 3'(block.bitmap[4*n]) + 3'(block.bitmap[4*n+1]) + 3'(block.bitmap[4*n+2]) + 3'(block.bitmap[4*n+3]);
    base[0] = 4'd0;
    base[1] = 4'(nibble_count[0]);
    base[2] = 4'(nibble_count[0]) + 4'(nibble_count[1]);
    base[3] = 4'(nibble_count[0]) + 4'(nibble_count[1]) + 4'(nibble_count[2]);
  end

  // input register
  logic            held_valid;
  logic [15:0]     held_from_newest;
  logic [3:0]      held_shift;
  logic [15:0]     held_bitmap;
  logic [3:0][3:0] held_base;
  logic [63:0]     held_x;
  logic            held_row_end;
  logic            held_job_first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= block_valid;
  end

  always_ff @(posedge clk) begin
    held_from_newest <= from_newest;
    held_shift <= block.shift;
    held_bitmap <= block.bitmap;
    held_base <= base;
    held_x <= x_captured;
    held_row_end <= block.row_end;
    held_job_first <= block.job_first;
  end

  // merge the two lines, then rotate the block's first value to lane 0
  logic [255:0] merged;
  logic [255:0] rotated;

  always_comb begin
    for (int j = 0; j < 16; j++)
      merged[16*j +: 16] = held_from_newest[j] ? newest[16*j +: 16] : oldest[16*j +: 16];
  end

  always_comb begin
    rotated = merged;
    for (int k = 0; k < 4; k++) begin
      if (held_shift[k])
        rotated = (rotated >> (16 << k)) | (rotated << (256 - (16 << k)));
    end
  end

  // prefix sums of the bitmap, position 0 always takes lane 0
  logic [15:1][3:0] counts;

  always_comb begin
    for (int p = 1; p < 16; p++) begin
      counts[p] = held_base[p / 4];
      for (int q = 0; q < p % 4; q++)
        counts[p] = counts[p] + 4'(held_bitmap[4 * (p / 4) + q]);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      aligned_valid <= 1'b0;
    else
      aligned_valid <= held_valid;
  end

  always_ff @(posedge clk) begin
    aligned <= rotated;
    prefix <= counts;
    aligned_bitmap <= held_bitmap;
    aligned_x <= held_x;
    aligned_row_end <= held_row_end;
    aligned_job_first <= held_job_first;
  end

endmodule
