module spmv_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  input  logic             bist_en,
  input  logic             bist_clear,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  output logic [WIDTH-1:0] rdata,
  output logic             fail
);

  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_addr;
  logic [WIDTH-1:0] sram_wdata;
  logic             check;
  logic             expected;
  logic             mismatch;

  // bist select
  assign sram_ce = bist_en ? bist_ce : func_ce;
  assign sram_we = bist_en ? bist_we : func_we;
  assign sram_addr = bist_en ? bist_addr : func_addr;
  assign sram_wdata = bist_en ? {WIDTH{bist_data}} : func_wdata;

  // macro
  if (WIDTH == 128) begin : g_sram
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (rdata)
    );
  end
  else begin : g_sram
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (rdata)
    );
  end

  // compare
  // the macro samples a read at the edge after it reaches these pins and drives rdata until the
  // next edge, so the check enable and the expected bit are delayed by exactly one register
  always_ff @(posedge clk) begin
    if (!rst_n)
      check <= 1'b0;
    else
      check <= bist_en & bist_ce & ~bist_we;
  end

  always_ff @(posedge clk)
    expected <= bist_data;

  assign mismatch = check & (rdata != {WIDTH{expected}});

  // sticky fail
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= 1'b0;
    else
      fail <= (fail & ~bist_clear) | mismatch;
  end

endmodule
