module spmv_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // align and subtract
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

  spmv_fp_add_align u_align (
    .a           (a),
    .b           (b),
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

  // stage register
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_near_enable;
  logic        s1_near_sign;
  logic [24:0] s1_near_diff;
  logic        s1_far_sub;
  logic        s1_far_sign;
  logic [7:0]  s1_big_exp;
  logic [23:0] s1_far_big;
  logic [26:0] s1_far_small;

  always_ff @(posedge clk) begin
    s1_nan <= nan;
    s1_inf <= inf;
    s1_inf_sign <= inf_sign;
    s1_near_enable <= near_enable;
    s1_near_sign <= near_sign;
    s1_near_diff <= near_diff;
    s1_far_sub <= far_sub;
    s1_far_sign <= far_sign;
    s1_big_exp <= big_exp;
    s1_far_big <= far_big;
    s1_far_small <= far_small;
  end

  // normalize and round
  logic [31:0] result;

  spmv_fp_add_round u_round (
    .nan         (s1_nan),
    .inf         (s1_inf),
    .inf_sign    (s1_inf_sign),
    .near_enable (s1_near_enable),
    .near_sign   (s1_near_sign),
    .near_diff   (s1_near_diff),
    .far_sub     (s1_far_sub),
    .far_sign    (s1_far_sign),
    .big_exp     (s1_big_exp),
    .far_big     (s1_far_big),
    .far_small   (s1_far_small),
    .sum         (result)
  );

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
