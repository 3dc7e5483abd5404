module spmv_slice_load
  import spmv_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  input  logic [1:0]   ld_kind,
  input  logic [7:0]   ld_addr,
  input  logic [255:0] ld_data,
  input  logic         desc_read,
  input  logic [7:0]   desc_read_addr,
  input  logic         value_read,
  input  logic [7:0]   value_read_line,
  input  logic         x_read,
  input  logic         x_read_buffer,
  input  logic [7:0]   x_read_word,
  output logic         desc_ce,
  output logic         desc_we,
  output logic [7:0]   desc_addr,
  output logic [63:0]  desc_wdata,
  output logic         value_ce,
  output logic         value_we,
  output logic [7:0]   value_addr,
  output logic [255:0] value_wdata,
  output logic         xbuf0_ce,
  output logic         xbuf0_we,
  output logic [7:0]   xbuf0_addr,
  output logic         xbuf1_ce,
  output logic         xbuf1_we,
  output logic [7:0]   xbuf1_addr,
  output logic [63:0]  x_wdata
);

  logic load_desc;
  logic load_value;
  logic load_xbuf0;
  logic load_xbuf1;
  logic read_xbuf0;
  logic read_xbuf1;

  assign load_desc = ld_valid & (ld_kind == LOAD_DESC);
  assign load_value = ld_valid & (ld_kind == LOAD_VALUE);
  assign load_xbuf0 = ld_valid & (ld_kind == LOAD_XBUF0);
  assign load_xbuf1 = ld_valid & (ld_kind == LOAD_XBUF1);
  assign read_xbuf0 = x_read & ~x_read_buffer;
  assign read_xbuf1 = x_read & x_read_buffer;

  // enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ce <= 1'b0;
      desc_we <= 1'b0;
      value_ce <= 1'b0;
      value_we <= 1'b0;
      xbuf0_ce <= 1'b0;
      xbuf0_we <= 1'b0;
      xbuf1_ce <= 1'b0;
      xbuf1_we <= 1'b0;
    end else begin
      desc_ce <= load_desc | desc_read;
      desc_we <= load_desc;
      value_ce <= load_value | value_read;
      value_we <= load_value;
      xbuf0_ce <= load_xbuf0 | read_xbuf0;
      xbuf0_we <= load_xbuf0;
      xbuf1_ce <= load_xbuf1 | read_xbuf1;
      xbuf1_we <= load_xbuf1;
    end
  end

  // addresses, a load wins over a read
  always_ff @(posedge clk) begin
    desc_addr <= load_desc ? ld_addr : desc_read_addr;
    value_addr <= load_value ? ld_addr : value_read_line;
    xbuf0_addr <= load_xbuf0 ? ld_addr : x_read_word;
    xbuf1_addr <= load_xbuf1 ? ld_addr : x_read_word;
  end

  // write data
  always_ff @(posedge clk) begin
    if (load_value)
      value_wdata <= ld_data;
  end

  always_ff @(posedge clk) begin
    if (load_desc)
      desc_wdata <= ld_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (load_xbuf0 | load_xbuf1)
      x_wdata <= ld_data[63:0];
  end

  // checks begin at the first reset, since the state before it is unknown. The flag feeds
  // assertions only, and takes a plain always because its initial block is a second writer.
  logic reset_seen;
  logic checks_on;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = reset_seen & rst_n;

  // a job never reads a memory that is being loaded
  load_desc_free : assert property (@(posedge clk) disable iff (!checks_on) !(load_desc && desc_read));
  load_value_free : assert property (@(posedge clk) disable iff (!checks_on) !(load_value && value_read));
  load_xbuf0_free : assert property (@(posedge clk) disable iff (!checks_on) !(load_xbuf0 && read_xbuf0));
  load_xbuf1_free : assert property (@(posedge clk) disable iff (!checks_on) !(load_xbuf1 && read_xbuf1));

endmodule
