module spmv_slice_result
  import spmv_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_end_issued,
  input  logic         push,
  input  logic [7:0]   push_row,
  input  logic [127:0] push_data,
  input  logic         res_credit,
  output logic         result_room,
  output logic         res_valid,
  output logic [7:0]   res_row,
  output logic [127:0] res_data
);

  localparam int POINTER_BITS = $clog2(RESULT_DEPTH);
  localparam int COUNT_BITS = $clog2(RESULT_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(RES_CREDITS + 1);

  logic credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_returned <= 1'b0;
    else
      credit_returned <= res_credit;
  end

  // result queue
  logic [RESULT_DEPTH-1:0][135:0] entries;
  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [COUNT_BITS-1:0]          filled;
  logic [CREDIT_BITS-1:0]         credits;
  logic                           send;

  assign send = (filled != '0) & (credits != '0);

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= {push_row, push_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
      credits <= CREDIT_BITS'(RES_CREDITS);
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (send)
        read_pointer <= read_pointer + 1'b1;
      filled <= filled + COUNT_BITS'(push) - COUNT_BITS'(send);
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_returned);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      {res_row, res_data} <= entries[read_pointer];
  end

  // row-end blocks past the request stage plus queued results, kept within the queue depth
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_next;

  assign reserved_next = reserved + COUNT_BITS'(row_end_issued) - COUNT_BITS'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      result_room <= 1'b1;
    end else begin
      reserved <= reserved_next;
      result_room <= (reserved_next < COUNT_BITS'(RESULT_DEPTH));
    end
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

  queue_room : assert property (@(posedge clk) disable iff (!checks_on) !push || filled < COUNT_BITS'(RESULT_DEPTH));
  reserved_range : assert property (@(posedge clk) disable iff (!checks_on) reserved <= COUNT_BITS'(RESULT_DEPTH));
  credit_range : assert property (@(posedge clk) disable iff (!checks_on) credits <= CREDIT_BITS'(RES_CREDITS));
  credit_expected : assert property (@(posedge clk) disable iff (!checks_on) !credit_returned || send || credits < CREDIT_BITS'(RES_CREDITS));

endmodule
