module spmv_fp32_add
  import spmv_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // operand fields
  // Only the hidden bit of a subnormal is cleared. Its fraction is dropped by the aligner when it is the smaller
  // operand, and flushed with the result when it is the larger.
  logic        zero_a;
  logic        zero_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign zero_a = (a[30:23] == 8'd0);
  assign zero_b = (b[30:23] == 8'd0);
  assign sig_a = {!zero_a, a[22:0]};
  assign sig_b = {!zero_b, b[22:0]};

  // order by magnitude
  // The sign bit breaks a tie, so an exact cancellation keeps the positive operand on top and gives +0.0.
  logic       a_big;
  logic [8:0] diff_ab;
  logic [7:0] diff_ba;
  logic [7:0] shift;

  assign a_big = ({a[30:0], !a[31]} >= {b[30:0], !b[31]});
  assign diff_ab = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign diff_ba = b[30:23] - a[30:23];
  assign shift = diff_ab[8] ? diff_ba : diff_ab[7:0];

  logic        big_sign;
  logic [7:0]  big_exp;
  logic [23:0] big_sig;
  logic [23:0] small_sig;
  logic        small_zero;

  assign big_sign = a_big ? a[31] : b[31];
  assign big_exp = a_big ? a[30:23] : b[30:23];
  assign big_sig = a_big ? sig_a : sig_b;
  assign small_sig = a_big ? sig_b : sig_a;
  assign small_zero = a_big ? zero_b : zero_a;

  // special values
  // A NaN or infinity always has the larger magnitude, so only its fraction needs a look.
  logic max_a;
  logic max_b;
  logic nan;
  logic inf;

  assign max_a = (a[30:23] == EXP_MAX);
  assign max_b = (b[30:23] == EXP_MAX);
  assign nan = (big_exp == EXP_MAX) && ((big_sig[22:0] != 23'd0) || (max_a && max_b && (a[31] != b[31])));
  assign inf = (big_exp == EXP_MAX) && !nan;

  // align the smaller significand, keeping guard, round and sticky
  logic [49:0] shifted;
  logic [25:0] aligned;
  logic        sticky;

  assign shifted = {small_sig, 26'd0} >> shift[4:0];

  always_comb begin
    aligned = shifted[49:24];
    sticky = (shifted[23:0] != 24'd0);
    if ((shift[7:5] != 3'd0) || small_zero) begin
      aligned = 26'd0;
      sticky = !small_zero;
    end
  end

  // add or subtract the magnitudes
  logic        subtract;
  logic [27:0] big_ext;
  logic [27:0] small_ext;
  logic [27:0] magnitude;

  assign subtract = (a[31] != b[31]);
  assign big_ext = {1'b0, big_sig, 3'd0};
  assign small_ext = {1'b0, aligned, sticky} ^ {28{subtract}};
  assign magnitude = big_ext + small_ext + 28'(subtract);

  // stage register
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic [27:0] s1_magnitude;

  always_ff @(posedge clk) begin
    s1_nan <= nan;
    s1_inf <= inf;
    s1_sign <= (zero_a && zero_b) ? (a[31] && b[31]) : big_sign;
    s1_exp <= big_exp;
    s1_magnitude <= magnitude;
  end

  // normalize, counting leading zeros on the way
  logic [27:0] normal;
  logic [4:0]  lead_zeros;

  always_comb begin
    normal = s1_magnitude;
    for (int k = 4; k >= 0; k--) begin
      lead_zeros[k] = ((normal >> (28 - (1 << k))) == 28'd0);
      if (lead_zeros[k]) begin
        normal = normal << (1 << k);
      end
    end
  end

  // exponent and flush
  logic [7:0] exp_norm;
  logic       zero;
  logic       flush;
  logic       overflow;

  assign exp_norm = s1_exp + 8'd1 - {3'd0, lead_zeros};
  assign zero = !normal[27];
  assign flush = ({3'd0, lead_zeros} > s1_exp);
  assign overflow = (s1_exp == 8'd254) && (lead_zeros == 5'd0);

  // round to nearest even
  // A carry out of the fraction steps the exponent field, which also turns 254 into infinity.
  logic        round_up;
  logic [30:0] rounded;

  assign round_up = normal[3] && ((normal[2:0] != 3'd0) || normal[4]);
  assign rounded = {exp_norm, normal[26:4]} + 31'(round_up);

  // result select
  logic [31:0] result;

  always_comb begin
    if (s1_nan) begin
      result = QUIET_NAN;
    end else if (s1_inf || overflow) begin
      result = {s1_sign, EXP_MAX, 23'd0};
    end else if (zero || flush) begin
      result = {s1_sign, 31'd0};
    end else begin
      result = {s1_sign, rounded};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
