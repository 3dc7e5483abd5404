`timescale 1ns / 1ps

module tb_slice_reset;
  import spmv_slice_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'bx;

  always #0.5555 clk = ~clk;

  logic                   job_done;
  logic [2:0]             job_retire;
  logic                   res_valid;
  logic [7:0]             res_row;
  logic [127:0]           res_data;
  logic [4:0]             bist_fail;
  logic [SCAN_CHAINS-1:0] scan_out;

  spmv_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .ld_valid   (1'b0),
    .ld_kind    (2'd0),
    .ld_addr    (8'd0),
    .ld_data    ('0),
    .job_start  (1'b0),
    .job_first  (8'd0),
    .job_count  (9'd1),
    .job_xbuf   (1'b0),
    .job_done   (job_done),
    .job_retire (job_retire),
    .res_valid  (res_valid),
    .res_row    (res_row),
    .res_data   (res_data),
    .res_credit (1'b0),
    .bist_en    (1'b0),
    .bist_clear (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_fail  (bist_fail)
  );

  // rst_n comes from a register of the top that has no reset, so it is unknown for the first
  // edges, and the slice's own copy and state for two more. No assertion may fire meanwhile, and
  // every control output is known after reset.
  initial begin
    repeat (2) @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #0.2;
    if ($isunknown({job_done, job_retire, res_valid, bist_fail})) begin
      $error("control output unknown after reset");
    end
    $display("PASS tb_slice_reset");
    $finish;
  end

endmodule
