module spmv_slice_fetch
  import spmv_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_start,
  input  logic [7:0]  job_first,
  input  logic [8:0]  job_count,
  input  logic        job_xbuf,
  output logic        desc_read,
  output logic [7:0]  desc_read_addr,
  input  logic [63:0] desc_rdata,
  input  logic        pop,
  output logic        head_valid,
  output block_t      head,
  output logic        busy
);

  localparam int POINTER_BITS = $clog2(DESC_FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(DESC_FIFO_DEPTH + 1);

  // pending job, loaded straight from the ports
  logic       waiting;
  logic [7:0] waiting_first;
  logic [8:0] waiting_count;
  logic       waiting_xbuf;
  logic       take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= 1'b0;
    else
      waiting <= job_start | (waiting & ~take);
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      waiting_first <= job_first;
      waiting_count <= job_count;
      waiting_xbuf <= job_xbuf;
    end
  end

  // descriptor read pointer
  logic                  active;
  logic [7:0]            address;
  logic [8:0]            remaining;
  logic                  xbuf;
  logic                  first;
  logic [COUNT_BITS-1:0] used;
  logic                  issue;
  logic                  last;

  // used counts reads in flight plus queued descriptors, and a read is only issued with room for it
  assign issue = active & (used < COUNT_BITS'(DESC_FIFO_DEPTH));
  assign last = (remaining == 9'd1);
  assign take = waiting & (~active | (issue & last));

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (take)
      active <= 1'b1;
    else if (issue & last)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      address <= waiting_first;
      remaining <= waiting_count;
      xbuf <= waiting_xbuf;
      first <= 1'b1;
    end else if (issue) begin
      address <= address + 8'd1;
      remaining <= remaining - 9'd1;
      first <= 1'b0;
    end
  end

  assign desc_read = issue;
  assign desc_read_addr = address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      used <= '0;
    else
      used <= used + COUNT_BITS'(issue) - COUNT_BITS'(pop);
  end

  // tags follow the read to the capture register
  logic     [2:0] read_valid;
  job_tag_t [2:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= '0;
    else
      read_valid <= {read_valid[1:0], issue};
  end

  always_ff @(posedge clk) begin
    read_tag <= {read_tag[1:0], {first, last, xbuf}};
  end

  // capture
  descriptor_t captured;

  always_ff @(posedge clk) begin
    captured <= desc_rdata[36:0];
  end

  // value count, line span and second line
  block_t incoming;
  logic [4:0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < 16; i++)
      count = count + 5'(captured.bitmap[i]);
  end

  assign incoming.descriptor = captured;
  assign incoming.tag = read_tag[2];
  assign incoming.nonempty = (count != 5'd0);
  assign incoming.span = ({2'b00, captured.value_offset[3:0]} + {1'b0, count}) > 6'd16;
  assign incoming.next_line = captured.value_offset[11:4] + 8'd1;

  // descriptor queue
  block_t                  entries [DESC_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   filled;
  logic                    push;

  assign push = read_valid[2];

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DESC_FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DESC_FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      filled <= filled + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_valid = (filled != '0);
  assign head = entries[read_pointer];
  assign busy = waiting | active | (used != '0);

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

  job_kept : assert property (@(posedge clk) disable iff (!checks_on) !job_start || !waiting || take);
  queue_room : assert property (@(posedge clk) disable iff (!checks_on) !push || filled < COUNT_BITS'(DESC_FIFO_DEPTH));
  pop_valid : assert property (@(posedge clk) disable iff (!checks_on) !pop || head_valid);
  used_range : assert property (@(posedge clk) disable iff (!checks_on) used <= COUNT_BITS'(DESC_FIFO_DEPTH));

endmodule
