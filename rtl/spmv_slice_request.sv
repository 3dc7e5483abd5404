module spmv_slice_request
  import spmv_slice_pkg::block_t;
  import spmv_slice_pkg::request_t;
#(
  parameter int ROWS = spmv_slice_pkg::ROWS
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       head_valid,
  input  block_t     head,
  output logic       pop,
  input  logic       result_room,
  output logic       value_read,
  output logic [7:0] value_line,
  output logic       x_read,
  output logic       x_buffer,
  output logic [7:0] x_word,
  output logic       row_end_issued,
  output logic       job_done,
  output logic       x_select,
  output logic       line_captured,
  output logic       block_valid,
  output request_t   block
);

  // window lines as they will stand once every read issued so far has returned
  logic [7:0] newest_line;
  logic [7:0] oldest_line;
  logic       newest_valid;
  logic       oldest_valid;
  logic       second_read;

  logic [7:0] line0;
  logic [7:0] line1;
  logic       fresh;
  logic       newest_live;
  logic       oldest_live;
  logic       newest_has0;
  logic       newest_has1;
  logic       has0;
  logic       has1;
  logic       need0;
  logic       need1;

  assign line0 = head.descriptor.value_offset[11:4];
  assign line1 = head.next_line;

  // the first block of a job treats the window as empty, because the value memory may have been reloaded
  assign fresh = head.tag.job_first & ~second_read;
  assign newest_live = newest_valid & ~fresh;
  assign oldest_live = oldest_valid & ~fresh;

  assign newest_has0 = newest_live & (newest_line == line0);
  assign newest_has1 = newest_live & (newest_line == line1);
  assign has0 = newest_has0 | (oldest_live & (oldest_line == line0));
  assign has1 = newest_has1 | (oldest_live & (oldest_line == line1));
  assign need0 = head.nonempty;
  assign need1 = head.span;

  // line reads
  // a single read shifts the oldest line out, so it is only used when the line that stays is the newest
  logic read0;
  logic read1;
  logic stay;

  always_comb begin
    read0 = 1'b0;
    read1 = 1'b0;
    stay = 1'b0;
    if (need0) begin
      if (!need1) begin
        read0 = ~has0;
      end else if (has0 && has1) begin
        read0 = 1'b0;
      end else if (!has0 && newest_has1) begin
        read0 = 1'b1;
      end else if (newest_has0 && !has1) begin
        read1 = 1'b1;
      end else begin
        read0 = 1'b1;
        stay = 1'b1;
      end
    end
  end

  // issue rate
  logic token_ok;

  if (ROWS < 4) begin : g_rate
    // a block costs four row tokens and ROWS arrive each cycle
    // the cap of ROWS + 3 keeps the average rate without letting a burst overrun row issue
    localparam int TOKEN_CAP = ROWS + 3;
    logic [3:0] tokens;
    logic [3:0] refill;

    assign token_ok = (tokens >= 4'd4);
    assign refill = tokens - (pop ? 4'd4 : 4'd0) + 4'(ROWS);

    always_ff @(posedge clk) begin
      if (!rst_n)
        tokens <= 4'(TOKEN_CAP);
      else
        tokens <= (refill > 4'(TOKEN_CAP)) ? 4'(TOKEN_CAP) : refill;
    end
  end else begin : g_full_rate
    assign token_ok = 1'b1;
  end

  logic go;

  assign go = head_valid & token_ok & (~head.descriptor.row_end | result_room);
  assign pop = go & ~stay;
  assign value_read = go & (read0 | read1);
  assign value_line = read1 ? line1 : line0;
  assign x_read = pop & need0;
  assign x_buffer = head.tag.xbuf;
  assign x_word = head.descriptor.col_block;
  assign row_end_issued = pop & head.descriptor.row_end;

  // window tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      oldest_valid <= 1'b0;
      second_read <= 1'b0;
    end else if (go) begin
      newest_valid <= value_read | newest_live;
      oldest_valid <= value_read ? newest_live : oldest_live;
      second_read <= stay;
    end
  end

  always_ff @(posedge clk) begin
    if (go && value_read) begin
      newest_line <= value_line;
      oldest_line <= newest_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      job_done <= 1'b0;
    else
      job_done <= pop & head.tag.job_last;
  end

  // block pipeline up to the window capture
  request_t issued;

  assign issued.bitmap = head.descriptor.bitmap;
  assign issued.shift = head.descriptor.value_offset[3:0];
  assign issued.first_newest = value_read ? read0 : newest_has0;
  assign issued.row_end = head.descriptor.row_end;
  assign issued.job_first = head.tag.job_first;

  logic     [2:0] stage_valid;
  logic     [2:0] stage_read;
  request_t [2:0] stage;
  logic     [1:0] stage_xbuf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_read <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], pop};
      stage_read <= {stage_read[1:0], value_read};
    end
  end

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], issued};
    stage_xbuf <= {stage_xbuf[0], head.tag.xbuf};
  end

  assign x_select = stage_xbuf[1];
  assign line_captured = stage_read[2];
  assign block_valid = stage_valid[2];
  assign block = stage[2];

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

  phase_holds : assert property (@(posedge clk) disable iff (!checks_on) !second_read || go);

endmodule
