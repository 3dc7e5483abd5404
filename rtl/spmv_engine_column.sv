module spmv_engine_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_clk_n,

  input  logic [1:0]   ld_valid,
  input  logic [1:0]   ld_kind,
  input  logic [7:0]   ld_addr,
  input  logic [255:0] ld_data,
  input  logic [1:0]   job_start,
  input  logic [7:0]   job_first,
  input  logic [8:0]   job_count,
  input  logic         job_xbuf,
  output logic [1:0]   job_done,

  input  logic         bist_en,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,

  output logic         slice_rst_n,
  output logic [1:0]   slice_ld_valid,
  output logic [1:0]   slice_ld_kind,
  output logic [7:0]   slice_ld_addr,
  output logic [255:0] slice_ld_data,
  output logic [1:0]   slice_job_start,
  output logic [7:0]   slice_job_first,
  output logic [8:0]   slice_job_count,
  output logic         slice_job_xbuf,
  input  logic [1:0]   slice_job_done,
  output logic         slice_bist_en,
  output logic         slice_bist_clear,
  output logic         slice_bist_ce,
  output logic         slice_bist_we,
  output logic [7:0]   slice_bist_addr,
  output logic         slice_bist_data
);

  // slice reset
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_clk_n;
  end

  // controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ld_valid <= 2'b00;
      slice_job_start <= 2'b00;
      job_done <= 2'b00;
      slice_bist_en <= 1'b0;
      slice_bist_clear <= 1'b0;
      slice_bist_ce <= 1'b0;
    end
    else begin
      slice_ld_valid <= ld_valid;
      slice_job_start <= job_start;
      job_done <= slice_job_done;
      slice_bist_en <= bist_en;
      slice_bist_clear <= bist_clear;
      slice_bist_ce <= bist_ce;
    end
  end

  // data, loaded every cycle
  always_ff @(posedge clk) begin
    slice_ld_kind <= ld_kind;
    slice_ld_addr <= ld_addr;
    slice_ld_data <= ld_data;
    slice_job_first <= job_first;
    slice_job_count <= job_count;
    slice_job_xbuf <= job_xbuf;
    slice_bist_we <= bist_we;
    slice_bist_addr <= bist_addr;
    slice_bist_data <= bist_data;
  end

endmodule
