package spmv_fp_pkg;

  localparam int MUL_LATENCY = 2;
  localparam int ADD_LATENCY = 2;

  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;
  localparam logic [31:0] POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;
  localparam logic [7:0] EXP_MAX = 8'hff;
  localparam int EXP_BIAS = 127;

endpackage
