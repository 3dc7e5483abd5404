package spmv_slice_pkg;

  localparam int ROWS = 2;
  localparam int SCAN_CHAINS = 14;
  localparam int RES_CREDITS = 2;

  localparam int RESULT_DEPTH = 4;
  localparam int DESC_FIFO_DEPTH = 5;

  // load kinds
  localparam logic [1:0] LOAD_DESC = 2'd0;
  localparam logic [1:0] LOAD_VALUE = 2'd1;
  localparam logic [1:0] LOAD_XBUF0 = 2'd2;
  localparam logic [1:0] LOAD_XBUF1 = 2'd3;

  // descriptor bits 36:0
  typedef struct packed {
    logic        row_end;
    logic [11:0] value_offset;
    logic [7:0]  col_block;
    logic [15:0] bitmap;
  } descriptor_t;

  typedef struct packed {
    logic job_first;
    logic job_last;
    logic xbuf;
  } job_tag_t;

  // descriptor as queued for the request stage
  typedef struct packed {
    descriptor_t descriptor;
    job_tag_t    tag;
    logic        nonempty;
    logic        span;
    logic [7:0]  next_line;
  } block_t;

  // block between the request stage and the aligner
  typedef struct packed {
    logic [15:0] bitmap;
    logic [3:0]  shift;
    logic        first_newest;
    logic        row_end;
    logic        job_first;
  } request_t;

  // which lane feeds each block-row accumulator
  typedef struct packed {
    logic [3:0]      valid;
    logic [3:0][1:0] lane;
    logic [3:0]      row_end;
    logic [2:0]      with_last;
    logic            job_first;
  } route_t;

endpackage
