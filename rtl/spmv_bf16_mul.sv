module spmv_bf16_mul
  import spmv_fp_pkg::*;
(
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        present,
  output logic [31:0] product
);

  // operand fields
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [6:0] frac_a;
  logic [6:0] frac_b;

  assign sign_a = a[15];
  assign sign_b = b[15];
  assign exp_a = a[14:7];
  assign exp_b = b[14:7];
  assign frac_a = a[6:0];
  assign frac_b = b[6:0];

  // classify, subnormals read as zero
  logic zero_a;
  logic zero_b;
  logic max_a;
  logic max_b;
  logic nan_in;
  logic inf_in;
  logic zero_in;

  assign zero_a = (exp_a == 8'd0);
  assign zero_b = (exp_b == 8'd0);
  assign max_a = (exp_a == EXP_MAX);
  assign max_b = (exp_b == EXP_MAX);
  assign nan_in = (max_a && (frac_a != 7'd0)) || (max_b && (frac_b != 7'd0)) || (max_a && zero_b) || (max_b && zero_a);
  assign inf_in = max_a || max_b;
  assign zero_in = zero_a || zero_b;

  // stage 1: significand product and exponent sum
  logic        s1_present;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic [8:0]  s1_exp_sum;
  logic [15:0] s1_sig_product;

  always_ff @(posedge clk) begin
    s1_present <= present;
    s1_sign <= sign_a ^ sign_b;
    s1_nan <= nan_in;
    s1_inf <= inf_in;
    s1_zero <= zero_in;
    s1_exp_sum <= {1'b0, exp_a} + {1'b0, exp_b};
    s1_sig_product <= {1'b1, frac_a} * {1'b1, frac_b};
  end

  // normalize by at most one place
  logic        carry;
  logic [9:0]  biased_exp;
  logic [22:0] frac;
  logic        overflow;
  logic        underflow;

  assign carry = s1_sig_product[15];
  assign biased_exp = {1'b0, s1_exp_sum} + {9'd0, carry} - 10'(EXP_BIAS);
  assign frac = carry ? {s1_sig_product[14:0], 8'd0} : {s1_sig_product[13:0], 9'd0};
  assign overflow = !biased_exp[9] && (biased_exp[8:0] >= 9'd255);
  assign underflow = biased_exp[9] || (biased_exp == 10'd0);

  // stage 2: special values and result
  logic [31:0] result;

  always_comb begin
    if (!s1_present) begin
      result = NEG_ZERO;
    end else if (s1_nan) begin
      result = QUIET_NAN;
    end else if (s1_inf || (!s1_zero && overflow)) begin
      result = {s1_sign, EXP_MAX, 23'd0};
    end else if (s1_zero || underflow) begin
      result = {s1_sign, 31'd0};
    end else begin
      result = {s1_sign, biased_exp[7:0], frac};
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
