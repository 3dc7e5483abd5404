package spmv_pkg;

  localparam int SLICES = 8;
  localparam int COLUMNS = 4;
  localparam int TOP_SCAN_CHAINS = 14;
  localparam int SLICE_MACROS = 5;
  localparam int MACROS = SLICE_MACROS * SLICES;

  // command opcodes
  localparam logic [3:0] OP_WRITE_DESC = 4'd1;
  localparam logic [3:0] OP_WRITE_VALUE = 4'd2;
  localparam logic [3:0] OP_WRITE_X = 4'd3;
  localparam logic [3:0] OP_START_JOB = 4'd4;

  // slice load kinds
  localparam logic [1:0] LD_DESC = 2'd0;
  localparam logic [1:0] LD_VALUE = 2'd1;
  localparam logic [1:0] LD_X0 = 2'd2;
  localparam logic [1:0] LD_X1 = 2'd3;

  // error flags
  localparam int ERROR_OPCODE = 0;
  localparam int ERROR_FIELD = 1;
  localparam int ERROR_LENGTH = 2;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h010;
  localparam logic [11:0] REG_BIST_STATUS = 12'h014;
  localparam logic [11:0] REG_BIST_FAIL0 = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL1 = 12'h01C;
  localparam logic [11:0] REG_PERF_CTRL = 12'h020;
  localparam logic [11:0] REG_PERF_ROWS = 12'h024;
  localparam logic [11:0] REG_PERF_CYCLES = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5350_4D56;

  // bist status codes
  localparam logic [1:0] BIST_IDLE = 2'd0;
  localparam logic [1:0] BIST_BUSY = 2'd1;
  localparam logic [1:0] BIST_DONE = 2'd2;
  localparam logic [1:0] BIST_ABORTED = 2'd3;

endpackage
