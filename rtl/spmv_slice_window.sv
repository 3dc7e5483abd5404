module spmv_slice_window (
  input  logic         clk,
  input  logic [127:0] val0_rdata,
  input  logic [127:0] val1_rdata,
  input  logic         line_captured,
  input  logic [63:0]  xbuf0_rdata,
  input  logic [63:0]  xbuf1_rdata,
  input  logic         x_select,
  output logic [255:0] newest,
  output logic [255:0] oldest,
  output logic [63:0]  x_captured
);

  // capture registers take the read data every cycle to keep all other logic off the sram path
  logic [255:0] line;

  always_ff @(posedge clk) begin
    line <= {val1_rdata, val0_rdata};
    x_captured <= x_select ? xbuf1_rdata : xbuf0_rdata;
  end

  // two-line window
  always_ff @(posedge clk) begin
    if (line_captured) begin
      newest <= line;
      oldest <= newest;
    end
  end

endmodule
