module spmv_fp_add_align
  import spmv_fp_pkg::*;
(
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        nan,
  output logic        inf,
  output logic        inf_sign,
  output logic        near_enable,
  output logic        near_sign,
  output logic [24:0] near_diff,
  output logic        far_sub,
  output logic        far_sign,
  output logic [7:0]  big_exp,
  output logic [23:0] far_big,
  output logic [26:0] far_small
);

  // operand fields, subnormals read as zero
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        zero_a;
  logic        zero_b;
  logic        max_a;
  logic        max_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign zero_a = (exp_a == 8'd0);
  assign zero_b = (exp_b == 8'd0);
  assign max_a = (exp_a == EXP_MAX);
  assign max_b = (exp_b == EXP_MAX);
  assign sig_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign sig_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // special values
  logic nan_a;
  logic nan_b;
  logic inf_a;
  logic inf_b;

  assign nan_a = max_a && (a[22:0] != 23'd0);
  assign nan_b = max_b && (b[22:0] != 23'd0);
  assign inf_a = max_a && (a[22:0] == 23'd0);
  assign inf_b = max_b && (b[22:0] == 23'd0);
  assign nan = nan_a || nan_b || (inf_a && inf_b && (sign_a != sign_b));
  assign inf = inf_a || inf_b;
  assign inf_sign = inf_a ? sign_a : sign_b;

  // exponent differences, both ways at once
  logic [8:0] diff_ab;
  logic [8:0] diff_ba;
  logic       a_big;
  logic       exp_equal;
  logic       a_by_one;
  logic       b_by_one;

  assign diff_ab = {1'b0, exp_a} - {1'b0, exp_b};
  assign diff_ba = {1'b0, exp_b} - {1'b0, exp_a};
  assign a_big = !diff_ab[8];
  assign exp_equal = (exp_a == exp_b);
  assign a_by_one = (diff_ab == 9'd1);
  assign b_by_one = (diff_ba == 9'd1);

  // near path: every candidate difference in parallel
  logic [25:0] near_ab0;
  logic [24:0] near_ba0;
  logic [24:0] near_ab1;
  logic [24:0] near_ba1;

  assign near_ab0 = {1'b0, sig_a, 1'b0} - {1'b0, sig_b, 1'b0};
  assign near_ba0 = {sig_b, 1'b0} - {sig_a, 1'b0};
  assign near_ab1 = {sig_a, 1'b0} - {1'b0, sig_b};
  assign near_ba1 = {sig_b, 1'b0} - {1'b0, sig_a};

  always_comb begin
    if (exp_equal && !near_ab0[25]) begin
      near_diff = near_ab0[24:0];
      near_sign = sign_a;
    end else if (exp_equal) begin
      near_diff = near_ba0;
      near_sign = sign_b;
    end else if (a_by_one) begin
      near_diff = near_ab1;
      near_sign = sign_a;
    end else begin
      near_diff = near_ba1;
      near_sign = sign_b;
    end
  end

  assign near_enable = (sign_a != sign_b) && (exp_equal || a_by_one || b_by_one);

  // far path: align the smaller operand, keeping guard, round and sticky
  logic [54:0] shifted_a;
  logic [54:0] shifted_b;
  logic [26:0] aligned_a;
  logic [26:0] aligned_b;

  assign shifted_a = {sig_a, 31'd0} >> diff_ba[4:0];
  assign shifted_b = {sig_b, 31'd0} >> diff_ab[4:0];
  assign aligned_a = (diff_ba[7:5] != 3'd0) ? {26'd0, !zero_a} : {shifted_a[54:29], shifted_a[28:0] != 29'd0};
  assign aligned_b = (diff_ab[7:5] != 3'd0) ? {26'd0, !zero_b} : {shifted_b[54:29], shifted_b[28:0] != 29'd0};

  assign far_sub = (sign_a != sign_b);
  assign far_sign = a_big ? sign_a : sign_b;
  assign big_exp = a_big ? exp_a : exp_b;
  assign far_big = a_big ? sig_a : sig_b;
  assign far_small = a_big ? aligned_b : aligned_a;

endmodule
