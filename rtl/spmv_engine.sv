module spmv_engine
  import spmv_pkg::*;
  import spmv_slice_pkg::SCAN_CHAINS;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic [255:0]                              s_axis_tdata,
  input  logic                                      s_axis_tvalid,
  output logic                                      s_axis_tready,
  input  logic                                      s_axis_tlast,

  output logic [127:0]                              m_axis_tdata,
  output logic                                      m_axis_tvalid,
  input  logic                                      m_axis_tready,
  output logic                                      m_axis_tlast,
  output logic [2:0]                                m_axis_tid,
  output logic [7:0]                                m_axis_tuser,

  input  logic                                      pclk,
  input  logic                                      presetn,
  input  logic [11:0]                               apb_paddr,
  input  logic                                      apb_psel,
  input  logic                                      apb_penable,
  input  logic                                      apb_pwrite,
  input  logic [31:0]                               apb_pwdata,
  output logic [31:0]                               apb_prdata,
  output logic                                      apb_pready,
  output logic                                      apb_pslverr,

  input  logic                                      test_mode,
  input  logic                                      scan_en,
  input  logic [SLICES*SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICES*SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic       rst_clk_n;
  logic       rst_pclk_n;
  logic       core_rst_pclk_n;
  logic [1:0] release_q;
  logic       rst_engine_n;

  spmv_reset_sync u_reset_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_clk_n)
  );

  spmv_reset_sync u_reset_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (rst_pclk_n)
  );

  spmv_reset_sync u_reset_core_pclk (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_pclk_n)
  );

  // the slices see the reset two edges late (column register, slice input register). The top's
  // own logic leaves reset with them, so no result or job_done from before the reset is taken
  // afterwards. Assertion stays immediate through rst_clk_n.
  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      release_q <= 2'b00;
    end
    else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  assign rst_engine_n = rst_clk_n & release_q[1];

  // dispatcher
  logic [255:0]      beat_data;
  logic [SLICES-1:0] ld_valid;
  logic [1:0]        ld_kind;
  logic [7:0]        ld_addr;
  logic [SLICES-1:0] job_start;
  logic [7:0]        job_first;
  logic [8:0]        job_count;
  logic              job_xbuf;
  logic [SLICES-1:0] job_done;
  logic              bist_hold;
  logic              bist_quiet;
  logic              held;
  logic [SLICES-1:0] running;
  logic [SLICES-1:0] pending;
  logic [2:0]        error;
  logic              error_clear;
  logic [2:0]        error_clear_mask;

  spmv_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_engine_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .beat_data        (beat_data),
    .ld_valid         (ld_valid),
    .ld_kind          (ld_kind),
    .ld_addr          (ld_addr),
    .job_start        (job_start),
    .job_first        (job_first),
    .job_count        (job_count),
    .job_xbuf         (job_xbuf),
    .job_done         (job_done),
    .bist_hold        (bist_hold),
    .bist_quiet       (bist_quiet),
    .held             (held),
    .running          (running),
    .pending          (pending),
    .error            (error),
    .error_clear      (error_clear),
    .error_clear_mask (error_clear_mask)
  );

  // bist controller
  logic       bist_start;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_en;
  logic       bist_clear;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;

  spmv_bist_ctrl u_bist (
    .clk        (clk),
    .rst_n      (rst_engine_n),
    .start      (bist_start),
    .quiet      (bist_quiet),
    .hold       (bist_hold),
    .busy       (bist_busy),
    .done       (bist_done),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // column register sets, column c above slices c and c+4
  logic [COLUMNS-1:0]          column_rst_n;
  logic [SLICES-1:0]           slice_ld_valid;
  logic [COLUMNS-1:0][1:0]     column_ld_kind;
  logic [COLUMNS-1:0][7:0]     column_ld_addr;
  logic [COLUMNS-1:0][255:0]   column_ld_data;
  logic [SLICES-1:0]           slice_job_start;
  logic [COLUMNS-1:0][7:0]     column_job_first;
  logic [COLUMNS-1:0][8:0]     column_job_count;
  logic [COLUMNS-1:0]          column_job_xbuf;
  logic [SLICES-1:0]           slice_job_done;
  logic [COLUMNS-1:0]          column_bist_en;
  logic [COLUMNS-1:0]          column_bist_clear;
  logic [COLUMNS-1:0]          column_bist_ce;
  logic [COLUMNS-1:0]          column_bist_we;
  logic [COLUMNS-1:0][7:0]     column_bist_addr;
  logic [COLUMNS-1:0]          column_bist_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    spmv_engine_column u_column (
      .clk              (clk),
      .rst_n            (rst_engine_n),
      .rst_clk_n        (rst_clk_n),
      .ld_valid         ({ld_valid[c + COLUMNS], ld_valid[c]}),
      .ld_kind          (ld_kind),
      .ld_addr          (ld_addr),
      .ld_data          (beat_data),
      .job_start        ({job_start[c + COLUMNS], job_start[c]}),
      .job_first        (job_first),
      .job_count        (job_count),
      .job_xbuf         (job_xbuf),
      .job_done         ({job_done[c + COLUMNS], job_done[c]}),
      .bist_en          (bist_en),
      .bist_clear       (bist_clear),
      .bist_ce          (bist_ce),
      .bist_we          (bist_we),
      .bist_addr        (bist_addr),
      .bist_data        (bist_data),
      .slice_rst_n      (column_rst_n[c]),
      .slice_ld_valid   ({slice_ld_valid[c + COLUMNS], slice_ld_valid[c]}),
      .slice_ld_kind    (column_ld_kind[c]),
      .slice_ld_addr    (column_ld_addr[c]),
      .slice_ld_data    (column_ld_data[c]),
      .slice_job_start  ({slice_job_start[c + COLUMNS], slice_job_start[c]}),
      .slice_job_first  (column_job_first[c]),
      .slice_job_count  (column_job_count[c]),
      .slice_job_xbuf   (column_job_xbuf[c]),
      .slice_job_done   ({slice_job_done[c + COLUMNS], slice_job_done[c]}),
      .slice_bist_en    (column_bist_en[c]),
      .slice_bist_clear (column_bist_clear[c]),
      .slice_bist_ce    (column_bist_ce[c]),
      .slice_bist_we    (column_bist_we[c]),
      .slice_bist_addr  (column_bist_addr[c]),
      .slice_bist_data  (column_bist_data[c])
    );
  end

  // slices
  logic [SLICES-1:0][2:0]   slice_job_retire;
  logic [SLICES-1:0]        slice_res_valid;
  logic [SLICES-1:0][7:0]   slice_res_row;
  logic [SLICES-1:0][127:0] slice_res_data;
  logic [SLICES-1:0]        res_credit;
  logic [MACROS-1:0]        bist_fail;

  spmv_slice u_slice0 (
    .clk        (clk),
    .rst_n      (column_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[0*SCAN_CHAINS +: SCAN_CHAINS]),
    .ld_valid   (slice_ld_valid[0]),
    .ld_kind    (column_ld_kind[0]),
    .ld_addr    (column_ld_addr[0]),
    .ld_data    (column_ld_data[0]),
    .job_start  (slice_job_start[0]),
    .job_first  (column_job_first[0]),
    .job_count  (column_job_count[0]),
    .job_xbuf   (column_job_xbuf[0]),
    .job_done   (slice_job_done[0]),
    .job_retire (slice_job_retire[0]),
    .res_valid  (slice_res_valid[0]),
    .res_row    (slice_res_row[0]),
    .res_data   (slice_res_data[0]),
    .res_credit (res_credit[0]),
    .bist_en    (column_bist_en[0]),
    .bist_clear (column_bist_clear[0]),
    .bist_ce    (column_bist_ce[0]),
    .bist_we    (column_bist_we[0]),
    .bist_addr  (column_bist_addr[0]),
    .bist_data  (column_bist_data[0]),
    .bist_fail  (bist_fail[0*SLICE_MACROS +: SLICE_MACROS])
  );

  spmv_slice u_slice1 (
    .clk        (clk),
    .rst_n      (column_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[1*SCAN_CHAINS +: SCAN_CHAINS]),
    .ld_valid   (slice_ld_valid[1]),
    .ld_kind    (column_ld_kind[1]),
    .ld_addr    (column_ld_addr[1]),
    .ld_data    (column_ld_data[1]),
    .job_start  (slice_job_start[1]),
    .job_first  (column_job_first[1]),
    .job_count  (column_job_count[1]),
    .job_xbuf   (column_job_xbuf[1]),
    .job_done   (slice_job_done[1]),
    .job_retire (slice_job_retire[1]),
    .res_valid  (slice_res_valid[1]),
    .res_row    (slice_res_row[1]),
    .res_data   (slice_res_data[1]),
    .res_credit (res_credit[1]),
    .bist_en    (column_bist_en[1]),
    .bist_clear (column_bist_clear[1]),
    .bist_ce    (column_bist_ce[1]),
    .bist_we    (column_bist_we[1]),
    .bist_addr  (column_bist_addr[1]),
    .bist_data  (column_bist_data[1]),
    .bist_fail  (bist_fail[1*SLICE_MACROS +: SLICE_MACROS])
  );

  spmv_slice u_slice2 (
    .clk        (clk),
    .rst_n      (column_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[2*SCAN_CHAINS +: SCAN_CHAINS]),
    .ld_valid   (slice_ld_valid[2]),
    .ld_kind    (column_ld_kind[2]),
    .ld_addr    (column_ld_addr[2]),
    .ld_data    (column_ld_data[2]),
    .job_start  (slice_job_start[2]),
    .job_first  (column_job_first[2]),
    .job_count  (column_job_count[2]),
    .job_xbuf   (column_job_xbuf[2]),
    .job_done   (slice_job_done[2]),
    .job_retire (slice_job_retire[2]),
    .res_valid  (slice_res_valid[2]),
    .res_row    (slice_res_row[2]),
    .res_data   (slice_res_data[2]),
    .res_credit (res_credit[2]),
    .bist_en    (column_bist_en[2]),
    .bist_clear (column_bist_clear[2]),
    .bist_ce    (column_bist_ce[2]),
    .bist_we    (column_bist_we[2]),
    .bist_addr  (column_bist_addr[2]),
    .bist_data  (column_bist_data[2]),
    .bist_fail  (bist_fail[2*SLICE_MACROS +: SLICE_MACROS])
  );

  spmv_slice u_slice3 (
    .clk        (clk),
    .rst_n      (column_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[3*SCAN_CHAINS +: SCAN_CHAINS]),
    .ld_valid   (slice_ld_valid[3]),
    .ld_kind    (column_ld_kind[3]),
    .ld_addr    (column_ld_addr[3]),
    .ld_data    (column_ld_data[3]),
    .job_start  (slice_job_start[3]),
    .job_first  (column_job_first[3]),
    .job_count  (column_job_count[3]),
    .job_xbuf   (column_job_xbuf[3]),
    .job_done   (slice_job_done[3]),
    .job_retire (slice_job_retire[3]),
    .res_valid  (slice_res_valid[3]),
    .res_row    (slice_res_row[3]),
    .res_data   (slice_res_data[3]),
    .res_credit (res_credit[3]),
    .bist_en    (column_bist_en[3]),
    .bist_clear (column_bist_clear[3]),
    .bist_ce    (column_bist_ce[3]),
    .bist_we    (column_bist_we[3]),
    .bist_addr  (column_bist_addr[3]),
    .bist_data  (column_bist_data[3]),
    .bist_fail  (bist_fail[3*SLICE_MACROS +: SLICE_MACROS])
  );

  spmv_slice u_slice4 (
    .clk        (clk),
    .rst_n      (column_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[4*SCAN_CHAINS +: SCAN_CHAINS]),
    .ld_valid   (slice_ld_valid[4]),
    .ld_kind    (column_ld_kind[0]),
    .ld_addr    (column_ld_addr[0]),
    .ld_data    (column_ld_data[0]),
    .job_start  (slice_job_start[4]),
    .job_first  (column_job_first[0]),
    .job_count  (column_job_count[0]),
    .job_xbuf   (column_job_xbuf[0]),
    .job_done   (slice_job_done[4]),
    .job_retire (slice_job_retire[4]),
    .res_valid  (slice_res_valid[4]),
    .res_row    (slice_res_row[4]),
    .res_data   (slice_res_data[4]),
    .res_credit (res_credit[4]),
    .bist_en    (column_bist_en[0]),
    .bist_clear (column_bist_clear[0]),
    .bist_ce    (column_bist_ce[0]),
    .bist_we    (column_bist_we[0]),
    .bist_addr  (column_bist_addr[0]),
    .bist_data  (column_bist_data[0]),
    .bist_fail  (bist_fail[4*SLICE_MACROS +: SLICE_MACROS])
  );

  spmv_slice u_slice5 (
    .clk        (clk),
    .rst_n      (column_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[5*SCAN_CHAINS +: SCAN_CHAINS]),
    .ld_valid   (slice_ld_valid[5]),
    .ld_kind    (column_ld_kind[1]),
    .ld_addr    (column_ld_addr[1]),
    .ld_data    (column_ld_data[1]),
    .job_start  (slice_job_start[5]),
    .job_first  (column_job_first[1]),
    .job_count  (column_job_count[1]),
    .job_xbuf   (column_job_xbuf[1]),
    .job_done   (slice_job_done[5]),
    .job_retire (slice_job_retire[5]),
    .res_valid  (slice_res_valid[5]),
    .res_row    (slice_res_row[5]),
    .res_data   (slice_res_data[5]),
    .res_credit (res_credit[5]),
    .bist_en    (column_bist_en[1]),
    .bist_clear (column_bist_clear[1]),
    .bist_ce    (column_bist_ce[1]),
    .bist_we    (column_bist_we[1]),
    .bist_addr  (column_bist_addr[1]),
    .bist_data  (column_bist_data[1]),
    .bist_fail  (bist_fail[5*SLICE_MACROS +: SLICE_MACROS])
  );

  spmv_slice u_slice6 (
    .clk        (clk),
    .rst_n      (column_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[6*SCAN_CHAINS +: SCAN_CHAINS]),
    .ld_valid   (slice_ld_valid[6]),
    .ld_kind    (column_ld_kind[2]),
    .ld_addr    (column_ld_addr[2]),
    .ld_data    (column_ld_data[2]),
    .job_start  (slice_job_start[6]),
    .job_first  (column_job_first[2]),
    .job_count  (column_job_count[2]),
    .job_xbuf   (column_job_xbuf[2]),
    .job_done   (slice_job_done[6]),
    .job_retire (slice_job_retire[6]),
    .res_valid  (slice_res_valid[6]),
    .res_row    (slice_res_row[6]),
    .res_data   (slice_res_data[6]),
    .res_credit (res_credit[6]),
    .bist_en    (column_bist_en[2]),
    .bist_clear (column_bist_clear[2]),
    .bist_ce    (column_bist_ce[2]),
    .bist_we    (column_bist_we[2]),
    .bist_addr  (column_bist_addr[2]),
    .bist_data  (column_bist_data[2]),
    .bist_fail  (bist_fail[6*SLICE_MACROS +: SLICE_MACROS])
  );

  spmv_slice u_slice7 (
    .clk        (clk),
    .rst_n      (column_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[7*SCAN_CHAINS +: SCAN_CHAINS]),
    .ld_valid   (slice_ld_valid[7]),
    .ld_kind    (column_ld_kind[3]),
    .ld_addr    (column_ld_addr[3]),
    .ld_data    (column_ld_data[3]),
    .job_start  (slice_job_start[7]),
    .job_first  (column_job_first[3]),
    .job_count  (column_job_count[3]),
    .job_xbuf   (column_job_xbuf[3]),
    .job_done   (slice_job_done[7]),
    .job_retire (slice_job_retire[7]),
    .res_valid  (slice_res_valid[7]),
    .res_row    (slice_res_row[7]),
    .res_data   (slice_res_data[7]),
    .res_credit (res_credit[7]),
    .bist_en    (column_bist_en[3]),
    .bist_clear (column_bist_clear[3]),
    .bist_ce    (column_bist_ce[3]),
    .bist_we    (column_bist_we[3]),
    .bist_addr  (column_bist_addr[3]),
    .bist_data  (column_bist_data[3]),
    .bist_fail  (bist_fail[7*SLICE_MACROS +: SLICE_MACROS])
  );

  // top chains are stitched after placement
  assign scan_out[SLICES*SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  // collector
  spmv_collect u_collect (
    .clk           (clk),
    .rst_n         (rst_engine_n),
    .res_valid     (slice_res_valid),
    .res_row       (slice_res_row),
    .res_data      (slice_res_data),
    .res_credit    (res_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser)
  );

  // performance counters
  logic        perf_snapshot;
  logic        perf_clear;
  logic [31:0] perf_rows;
  logic [31:0] perf_cycles;

  spmv_engine_perf u_perf (
    .clk        (clk),
    .rst_n      (rst_engine_n),
    .job_retire (slice_job_retire),
    .snapshot   (perf_snapshot),
    .clear      (perf_clear),
    .rows       (perf_rows),
    .cycles     (perf_cycles)
  );

  // requests from the register file
  logic              error_req;
  logic [2:0]        error_mask;
  logic              error_ack;
  logic              perf_req;
  logic [1:0]        perf_cmd;
  logic              perf_ack;
  logic              bist_req;
  logic              bist_ack;
  logic              bist_finished;
  logic [MACROS-1:0] bist_result;

  spmv_engine_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_engine_n),
    .error_req        (error_req),
    .error_mask       (error_mask),
    .error_ack        (error_ack),
    .error_clear      (error_clear),
    .error_clear_mask (error_clear_mask),
    .perf_req         (perf_req),
    .perf_cmd         (perf_cmd),
    .perf_ack         (perf_ack),
    .perf_snapshot    (perf_snapshot),
    .perf_clear       (perf_clear),
    .bist_req         (bist_req),
    .bist_ack         (bist_ack),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_finished    (bist_finished),
    .bist_result      (bist_result)
  );

  // register file
  spmv_apb u_apb (
    .pclk          (pclk),
    .rst_n         (rst_pclk_n),
    .core_rst_n    (core_rst_pclk_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .error_req     (error_req),
    .error_mask    (error_mask),
    .error_ack     (error_ack),
    .perf_req      (perf_req),
    .perf_cmd      (perf_cmd),
    .perf_ack      (perf_ack),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack),
    .running       (running),
    .pending       (pending),
    .held          (held),
    .error         (error),
    .bist_finished (bist_finished),
    .bist_result   (bist_result),
    .perf_rows     (perf_rows),
    .perf_cycles   (perf_cycles)
  );

endmodule
