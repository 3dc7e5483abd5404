module spmv_collect_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 136
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]   entry_q [DEPTH];
  logic [POINTER-1:0] write_q;
  logic [POINTER-1:0] read_q;
  logic [POINTER:0]   used_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      used_q <= '0;
    end
    else begin
      if (push) begin
        write_q <= (write_q == POINTER'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= (read_q == POINTER'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
      used_q <= used_q + (POINTER + 1)'(push) - (POINTER + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  assign head_valid = used_q != '0;
  assign head_data = entry_q[read_q];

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

  // the slice sends only with a credit, so a full queue is never pushed
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(push && used_q == (POINTER + 1)'(DEPTH)));
      assert (!(pop && used_q == '0));
    end
  end

endmodule
