`timescale 1ns/1ps

package spmv_tb_pkg;

  localparam int SLICES = 8;
  localparam int MACROS = 5;
  localparam int SLICE_SCAN_CHAINS = 14;
  localparam int TOP_SCAN_CHAINS = 14;
  localparam int SCAN_PORTS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int BEATS_MAX = 8192;
  localparam int RESULTS_MAX = 8192;

  // opcodes
  localparam logic [3:0] WRITE_DESC = 4'd1;
  localparam logic [3:0] WRITE_VALUE = 4'd2;
  localparam logic [3:0] WRITE_X = 4'd3;
  localparam logic [3:0] START_JOB = 4'd4;

  // macro numbering within a slice
  localparam int MACRO_DESC = 0;
  localparam int MACRO_VAL0 = 1;
  localparam int MACRO_VAL1 = 2;
  localparam int MACRO_XBUF0 = 3;
  localparam int MACRO_XBUF1 = 4;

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

  localparam logic [31:0] ID_VALUE = 32'h53504D56;

  localparam logic [1:0] BIST_IDLE = 2'd0;
  localparam logic [1:0] BIST_BUSY = 2'd1;
  localparam logic [1:0] BIST_DONE = 2'd2;
  localparam logic [1:0] BIST_ABORTED = 2'd3;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // slice and macro named in an instance path, -1 where none is found
  function automatic int path_slice(input string path);
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "7")
        return path[i + 7] - "0";
    end
    return -1;
  endfunction

  function automatic int path_macro(input string path);
    if (contains(path, "desc"))
      return MACRO_DESC;
    if (contains(path, "val0"))
      return MACRO_VAL0;
    if (contains(path, "val1"))
      return MACRO_VAL1;
    if (contains(path, "xbuf0"))
      return MACRO_XBUF0;
    if (contains(path, "xbuf1"))
      return MACRO_XBUF1;
    return -1;
  endfunction

  function automatic string macro_name(input int macro);
    case (macro)
      MACRO_DESC: return "desc";
      MACRO_VAL0: return "val0";
      MACRO_VAL1: return "val1";
      MACRO_XBUF0: return "xbuf0";
      MACRO_XBUF1: return "xbuf1";
      default: return "?";
    endcase
  endfunction

  // xorshift, so that every simulator draws the same sequence from a seed
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned x;
    x = state;
    if (x == 0)
      x = 32'h2545F491;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [255:0] header(input logic [3:0] opcode, input logic [7:0] mask, input bit xbuf,
                                         input int address, input int count);
    logic [255:0] data;
    data = '0;
    data[3:0] = opcode;
    data[15:8] = mask;
    data[16] = xbuf;
    data[31:24] = address[7:0];
    data[40:32] = count[8:0];
    return data;
  endfunction

  function automatic int popcount16(input logic [15:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++)
      total += int'(bits[i]);
    return total;
  endfunction

endpackage
