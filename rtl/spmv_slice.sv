module spmv_slice
  import spmv_slice_pkg::SCAN_CHAINS;
  import spmv_slice_pkg::block_t;
  import spmv_slice_pkg::request_t;
  import spmv_slice_pkg::route_t;
  import spmv_fp_pkg::MUL_LATENCY;
  import spmv_fp_pkg::ADD_LATENCY;
#(
  parameter int ROWS = spmv_slice_pkg::ROWS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   ld_valid,
  input  logic [1:0]             ld_kind,
  input  logic [7:0]             ld_addr,
  input  logic [255:0]           ld_data,
  input  logic                   job_start,
  input  logic [7:0]             job_first,
  input  logic [8:0]             job_count,
  input  logic                   job_xbuf,
  output logic                   job_done,
  output logic [2:0]             job_retire,
  output logic                   res_valid,
  output logic [7:0]             res_row,
  output logic [127:0]           res_data,
  input  logic                   res_credit,
  input  logic                   bist_en,
  input  logic                   bist_clear,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  output logic [4:0]             bist_fail
);

  // chains are stitched after placement
  assign scan_out = '0;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // bist port registers
  logic       bist_en_q;
  logic       bist_clear_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_en_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_clear_q <= bist_clear;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // load port and sram pin registers
  logic         desc_read;
  logic [7:0]   desc_read_addr;
  logic         value_read;
  logic [7:0]   value_line;
  logic         x_read;
  logic         x_buffer;
  logic [7:0]   x_word;
  logic         desc_ce;
  logic         desc_we;
  logic [7:0]   desc_addr;
  logic [63:0]  desc_wdata;
  logic         value_ce;
  logic         value_we;
  logic [7:0]   value_addr;
  logic [255:0] value_wdata;
  logic         xbuf0_ce;
  logic         xbuf0_we;
  logic [7:0]   xbuf0_addr;
  logic         xbuf1_ce;
  logic         xbuf1_we;
  logic [7:0]   xbuf1_addr;
  logic [63:0]  x_wdata;

  spmv_slice_load u_load (
    .clk             (clk),
    .rst_n           (reset_n),
    .ld_valid        (ld_valid),
    .ld_kind         (ld_kind),
    .ld_addr         (ld_addr),
    .ld_data         (ld_data),
    .desc_read       (desc_read),
    .desc_read_addr  (desc_read_addr),
    .value_read      (value_read),
    .value_read_line (value_line),
    .x_read          (x_read),
    .x_read_buffer   (x_buffer),
    .x_read_word     (x_word),
    .desc_ce         (desc_ce),
    .desc_we         (desc_we),
    .desc_addr       (desc_addr),
    .desc_wdata      (desc_wdata),
    .value_ce        (value_ce),
    .value_we        (value_we),
    .value_addr      (value_addr),
    .value_wdata     (value_wdata),
    .xbuf0_ce        (xbuf0_ce),
    .xbuf0_we        (xbuf0_we),
    .xbuf0_addr      (xbuf0_addr),
    .xbuf1_ce        (xbuf1_ce),
    .xbuf1_we        (xbuf1_we),
    .xbuf1_addr      (xbuf1_addr),
    .x_wdata         (x_wdata)
  );

  // memories
  logic [63:0]  desc_rdata;
  logic [127:0] val0_rdata;
  logic [127:0] val1_rdata;
  logic [63:0]  xbuf0_rdata;
  logic [63:0]  xbuf1_rdata;
  logic [4:0]   fail;

  spmv_bist_collar #(.WIDTH(64)) u_desc (
    .clk        (clk),
    .rst_n      (reset_n),
    .func_ce    (desc_ce),
    .func_we    (desc_we),
    .func_addr  (desc_addr),
    .func_wdata (desc_wdata),
    .bist_en    (bist_en_q),
    .bist_clear (bist_clear_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .rdata      (desc_rdata),
    .fail       (fail[0])
  );

  spmv_bist_collar #(.WIDTH(128)) u_val0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .func_ce    (value_ce),
    .func_we    (value_we),
    .func_addr  (value_addr),
    .func_wdata (value_wdata[127:0]),
    .bist_en    (bist_en_q),
    .bist_clear (bist_clear_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .rdata      (val0_rdata),
    .fail       (fail[1])
  );

  spmv_bist_collar #(.WIDTH(128)) u_val1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .func_ce    (value_ce),
    .func_we    (value_we),
    .func_addr  (value_addr),
    .func_wdata (value_wdata[255:128]),
    .bist_en    (bist_en_q),
    .bist_clear (bist_clear_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .rdata      (val1_rdata),
    .fail       (fail[2])
  );

  spmv_bist_collar #(.WIDTH(64)) u_xbuf0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .func_ce    (xbuf0_ce),
    .func_we    (xbuf0_we),
    .func_addr  (xbuf0_addr),
    .func_wdata (x_wdata),
    .bist_en    (bist_en_q),
    .bist_clear (bist_clear_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .rdata      (xbuf0_rdata),
    .fail       (fail[3])
  );

  spmv_bist_collar #(.WIDTH(64)) u_xbuf1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .func_ce    (xbuf1_ce),
    .func_we    (xbuf1_we),
    .func_addr  (xbuf1_addr),
    .func_wdata (x_wdata),
    .bist_en    (bist_en_q),
    .bist_clear (bist_clear_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .rdata      (xbuf1_rdata),
    .fail       (fail[4])
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      bist_fail <= '0;
    else
      bist_fail <= fail;
  end

  // job queue and descriptor fetch
  logic   head_valid;
  block_t head;
  logic   pop;
  logic   fetch_busy;

  spmv_slice_fetch u_fetch (
    .clk            (clk),
    .rst_n          (reset_n),
    .job_start      (job_start),
    .job_first      (job_first),
    .job_count      (job_count),
    .job_xbuf       (job_xbuf),
    .desc_read      (desc_read),
    .desc_read_addr (desc_read_addr),
    .desc_rdata     (desc_rdata),
    .pop            (pop),
    .head_valid     (head_valid),
    .head           (head),
    .busy           (fetch_busy)
  );

  // request stage
  logic     result_room;
  logic     row_end_issued;
  logic     x_select;
  logic     line_captured;
  logic     block_valid;
  request_t block;

  spmv_slice_request #(.ROWS(ROWS)) u_request (
    .clk            (clk),
    .rst_n          (reset_n),
    .head_valid     (head_valid),
    .head           (head),
    .pop            (pop),
    .result_room    (result_room),
    .value_read     (value_read),
    .value_line     (value_line),
    .x_read         (x_read),
    .x_buffer       (x_buffer),
    .x_word         (x_word),
    .row_end_issued (row_end_issued),
    .job_done       (job_done),
    .x_select       (x_select),
    .line_captured  (line_captured),
    .block_valid    (block_valid),
    .block          (block)
  );

  // line capture and window
  logic [255:0] newest;
  logic [255:0] oldest;
  logic [63:0]  x_captured;

  spmv_slice_window u_window (
    .clk           (clk),
    .val0_rdata    (val0_rdata),
    .val1_rdata    (val1_rdata),
    .line_captured (line_captured),
    .xbuf0_rdata   (xbuf0_rdata),
    .xbuf1_rdata   (xbuf1_rdata),
    .x_select      (x_select),
    .newest        (newest),
    .oldest        (oldest),
    .x_captured    (x_captured)
  );

  // clock gate for the block datapath and the arithmetic
  // it stays open long enough after the last block leaves the request stage to drain every
  // valid bit behind it, and throughout reset so that the accumulators clear
  localparam int DRAIN_CYCLES = 7 + MUL_LATENCY + 2 * ADD_LATENCY + ((ROWS < 4) ? 2 : 0);

  logic       row_busy;
  logic       gate_open;
  logic [4:0] drain;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain <= '0;
      gate_open <= 1'b1;
    end else begin
      drain <= (fetch_busy | row_busy) ? 5'(DRAIN_CYCLES) : (drain != '0) ? drain - 5'd1 : '0;
      gate_open <= fetch_busy | row_busy | (drain != '0);
    end
  end

  spmv_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open | ~reset_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // aligner
  logic             aligned_valid;
  logic [255:0]     aligned;
  logic [15:1][3:0] prefix;
  logic [15:0]      aligned_bitmap;
  logic [63:0]      aligned_x;
  logic             aligned_row_end;
  logic             aligned_job_first;

  spmv_slice_align u_align (
    .clk               (gated_clk),
    .rst_n             (reset_n),
    .block_valid       (block_valid),
    .block             (block),
    .x_captured        (x_captured),
    .newest            (newest),
    .oldest            (oldest),
    .aligned_valid     (aligned_valid),
    .aligned           (aligned),
    .prefix            (prefix),
    .aligned_bitmap    (aligned_bitmap),
    .aligned_x         (aligned_x),
    .aligned_row_end   (aligned_row_end),
    .aligned_job_first (aligned_job_first)
  );

  // crossbar
  logic         dense_valid;
  logic [255:0] dense;
  logic [15:0]  dense_present;
  logic [63:0]  dense_x;
  logic         dense_row_end;
  logic         dense_job_first;

  spmv_slice_crossbar u_crossbar (
    .clk               (gated_clk),
    .rst_n             (reset_n),
    .aligned_valid     (aligned_valid),
    .aligned           (aligned),
    .prefix            (prefix),
    .aligned_bitmap    (aligned_bitmap),
    .aligned_x         (aligned_x),
    .aligned_row_end   (aligned_row_end),
    .aligned_job_first (aligned_job_first),
    .dense_valid       (dense_valid),
    .dense             (dense),
    .dense_present     (dense_present),
    .dense_x           (dense_x),
    .dense_row_end     (dense_row_end),
    .dense_job_first   (dense_job_first)
  );

  // row issue
  logic [ROWS-1:0][63:0] lane_values;
  logic [ROWS-1:0][3:0]  lane_present;
  logic [ROWS-1:0][63:0] lane_x;
  route_t                route;

  spmv_slice_row_issue #(.ROWS(ROWS)) u_row_issue (
    .clk             (gated_clk),
    .rst_n           (reset_n),
    .dense_valid     (dense_valid),
    .dense           (dense),
    .dense_present   (dense_present),
    .dense_x         (dense_x),
    .dense_row_end   (dense_row_end),
    .dense_job_first (dense_job_first),
    .lane_values     (lane_values),
    .lane_present    (lane_present),
    .lane_x          (lane_x),
    .route           (route),
    .busy            (row_busy)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      job_retire <= 3'd0;
    else
      job_retire <= 3'(route.valid[0]) + 3'(route.valid[1]) + 3'(route.valid[2]) + 3'(route.valid[3]);
  end

  // multipliers and row sums
  logic [ROWS-1:0][31:0] lane_sums;
  route_t                sum_route;

  spmv_slice_mult_array #(.ROWS(ROWS)) u_mult_array (
    .clk          (gated_clk),
    .rst_n        (reset_n),
    .lane_values  (lane_values),
    .lane_present (lane_present),
    .lane_x       (lane_x),
    .route        (route),
    .lane_sums    (lane_sums),
    .sum_route    (sum_route)
  );

  // accumulators
  logic         push;
  logic [7:0]   push_row;
  logic [127:0] push_data;

  spmv_slice_accum #(.ROWS(ROWS)) u_accum (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .lane_sums (lane_sums),
    .sum_route (sum_route),
    .push      (push),
    .push_row  (push_row),
    .push_data (push_data)
  );

  // result queue
  spmv_slice_result u_result (
    .clk            (clk),
    .rst_n          (reset_n),
    .row_end_issued (row_end_issued),
    .push           (push),
    .push_row       (push_row),
    .push_data      (push_data),
    .res_credit     (res_credit),
    .result_room    (result_room),
    .res_valid      (res_valid),
    .res_row        (res_row),
    .res_data       (res_data)
  );

  // checks begin at the first reset, since the state before it is unknown. The flag feeds
  // assertions only, and takes a plain always because its initial block is a second writer.
  logic reset_seen;
  logic checks_on;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = reset_seen & reset_n;

  gate_drained : assert property (@(posedge clk) disable iff (!checks_on) gate_open || (route.valid == '0 && !push));

endmodule
