module spmv_fp_add_round
  import spmv_fp_pkg::*;
(
  input  logic        nan,
  input  logic        inf,
  input  logic        inf_sign,
  input  logic        near_enable,
  input  logic        near_sign,
  input  logic [24:0] near_diff,
  input  logic        far_sub,
  input  logic        far_sign,
  input  logic [7:0]  big_exp,
  input  logic [23:0] far_big,
  input  logic [26:0] far_small,
  output logic [31:0] sum
);

  // near path: leading zeros, normalize, flush
  logic [4:0]  lead_zeros;
  logic [22:0] near_frac;
  logic [8:0]  near_exp_less;
  logic [8:0]  near_exp_result;
  logic        near_zero;
  logic        near_flush;
  logic [31:0] near_result;

  // near_diff[24] is clear whenever this path is taken, so counting starts one place lower
  spmv_fp_lzc24 u_lzc (
    .value (near_diff[23:0]),
    .count (lead_zeros)
  );

  assign near_frac = 23'(near_diff[23:0] << lead_zeros);
  assign near_exp_less = {1'b0, big_exp} - 9'd1;
  assign near_exp_result = near_exp_less - {4'd0, lead_zeros};
  assign near_zero = (near_diff == 25'd0);
  assign near_flush = near_exp_result[8] || (near_exp_result == 9'd0);

  always_comb begin
    if (near_zero) begin
      near_result = POS_ZERO;
    end else if (near_flush) begin
      near_result = {near_sign, 31'd0};
    end else begin
      near_result = {near_sign, near_exp_result[7:0], near_frac};
    end
  end

  // far path: both rounding positions at once by injection
  // sum_low rounds an unshifted result and sum_high one shifted by a place, right for an addition and left for a
  // subtraction. Each constant is half an ulp at its guard place, plus the one that completes a complement.
  logic [27:0] big_ext;
  logic [27:0] small_ext;
  logic [27:0] inject_low;
  logic [27:0] inject_high;
  logic [27:3] sum_low;
  logic [26:2] sum_high;

  assign big_ext = {1'b0, far_big, 3'd0};
  assign small_ext = far_sub ? ~{1'b0, far_small} : {1'b0, far_small};
  assign inject_low = far_sub ? 28'd5 : 28'd4;
  assign inject_high = far_sub ? 28'd3 : 28'd8;
  assign sum_low = 25'((big_ext + small_ext + inject_low) >> 3);
  assign sum_high = 25'((big_ext + small_ext + inject_high) >> 2);

  // an exact half was rounded up by the injection, so a tie clears the last bit
  logic guard;
  logic round;
  logic sticky;
  logic tie_low;
  logic tie_high;

  assign guard = far_small[2];
  assign round = far_small[1];
  assign sticky = far_small[0];
  assign tie_low = guard && !round && !sticky;
  assign tie_high = far_sub ? (round && !sticky) : ((far_big[0] ^ far_small[3]) && !guard && !round && !sticky);

  // normalize by one place either way
  logic        use_high;
  logic        exp_up;
  logic [22:0] far_frac;
  logic [7:0]  far_exp_result;
  logic        far_overflow;
  logic [31:0] far_result;

  assign use_high = far_sub ? !sum_high[26] : sum_low[27];
  assign exp_up = far_sub ? (sum_high[26] && sum_low[27]) : sum_low[27];

  always_comb begin
    if (!use_high) begin
      far_frac = {sum_low[25:4], sum_low[3] && !tie_low};
    end else if (far_sub) begin
      far_frac = {sum_high[24:3], sum_high[2] && !tie_high};
    end else begin
      far_frac = {sum_high[26:5], sum_high[4] && !tie_high};
    end
  end

  always_comb begin
    if (exp_up) begin
      far_exp_result = big_exp + 8'd1;
    end else if (use_high && far_sub) begin
      far_exp_result = big_exp - 8'd1;
    end else begin
      far_exp_result = big_exp;
    end
  end

  assign far_overflow = exp_up && (big_exp == 8'd254);
  assign far_result = far_overflow ? {far_sign, EXP_MAX, 23'd0} : {far_sign, far_exp_result, far_frac};

  // result select
  // exponents one apart without cancellation leave a guard bit to round, so the far path takes them
  logic use_near;

  assign use_near = near_enable && !near_diff[24];

  always_comb begin
    if (nan) begin
      sum = QUIET_NAN;
    end else if (inf) begin
      sum = {inf_sign, EXP_MAX, 23'd0};
    end else if (use_near) begin
      sum = near_result;
    end else begin
      sum = far_result;
    end
  end

endmodule
