module spmv_fp32_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_value,
  input  logic        in_row_end,
  output logic        out_valid,
  output logic [31:0] out_value
);

  logic [31:0] acc;

  // one fp32 add inside the loop
  logic        nan;
  logic        inf;
  logic        inf_sign;
  logic        near_enable;
  logic        near_sign;
  logic [24:0] near_diff;
  logic        far_sub;
  logic        far_sign;
  logic [7:0]  big_exp;
  logic [23:0] far_big;
  logic [26:0] far_small;
  logic [31:0] next;

  spmv_fp_add_align u_align (
    .a           (acc),
    .b           (in_value),
    .nan         (nan),
    .inf         (inf),
    .inf_sign    (inf_sign),
    .near_enable (near_enable),
    .near_sign   (near_sign),
    .near_diff   (near_diff),
    .far_sub     (far_sub),
    .far_sign    (far_sign),
    .big_exp     (big_exp),
    .far_big     (far_big),
    .far_small   (far_small)
  );

  spmv_fp_add_round u_round (
    .nan         (nan),
    .inf         (inf),
    .inf_sign    (inf_sign),
    .near_enable (near_enable),
    .near_sign   (near_sign),
    .near_diff   (near_diff),
    .far_sub     (far_sub),
    .far_sign    (far_sign),
    .big_exp     (big_exp),
    .far_big     (far_big),
    .far_small   (far_small),
    .sum         (next)
  );

  // accumulator, cleared at row end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc <= 32'd0;
    end else if (in_valid && in_row_end) begin
      acc <= 32'd0;
    end else if (in_valid) begin
      acc <= next;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && in_row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_row_end) begin
      out_value <= next;
    end
  end

endmodule
