module spmv_row_sum (
  input  logic        clk,
  input  logic [31:0] p0,
  input  logic [31:0] p1,
  input  logic [31:0] p2,
  input  logic [31:0] p3,
  output logic [31:0] sum
);

  logic [31:0] sum01;
  logic [31:0] sum23;

  spmv_fp32_add u_add01 (
    .clk (clk),
    .a   (p0),
    .b   (p1),
    .sum (sum01)
  );

  spmv_fp32_add u_add23 (
    .clk (clk),
    .a   (p2),
    .b   (p3),
    .sum (sum23)
  );

  spmv_fp32_add u_add_row (
    .clk (clk),
    .a   (sum01),
    .b   (sum23),
    .sum (sum)
  );

endmodule
