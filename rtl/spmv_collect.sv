module spmv_collect
  import spmv_pkg::*;
  import spmv_slice_pkg::RES_CREDITS;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [SLICES-1:0]        res_valid,
  input  logic [SLICES-1:0][7:0]   res_row,
  input  logic [SLICES-1:0][127:0] res_data,
  output logic [SLICES-1:0]        res_credit,

  output logic [127:0]             m_axis_tdata,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic                     m_axis_tlast,
  output logic [2:0]               m_axis_tid,
  output logic [7:0]               m_axis_tuser
);

  // column queues
  logic [SLICES-1:0]        head_valid;
  logic [SLICES-1:0][135:0] head;
  logic [SLICES-1:0]        pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    spmv_collect_fifo #(
      .DEPTH (RES_CREDITS),
      .WIDTH (136)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (res_valid[s]),
      .push_data  ({res_row[s], res_data[s]}),
      .pop        (pop[s]),
      .head_valid (head_valid[s]),
      .head_data  (head[s])
    );
  end

  // round robin from the slice after the last grant
  logic [2:0] last_q;
  logic [2:0] grant;
  logic       any;

  always_comb begin
    grant = last_q;
    for (int step = SLICES - 1; step >= 1; step--) begin
      if (head_valid[3'(last_q + 3'(step))]) begin
        grant = 3'(last_q + 3'(step));
      end
    end
  end

  assign any = head_valid != '0;

  // arbiter and output registers
  logic         arb_valid_q;
  logic [2:0]   arb_slice_q;
  logic [135:0] arb_data_q;
  logic         out_valid_q;
  logic [2:0]   out_slice_q;
  logic [135:0] out_data_q;
  logic         out_free;
  logic         arb_free;

  assign out_free = ~out_valid_q | m_axis_tready;
  assign arb_free = ~arb_valid_q | out_free;

  for (genvar s = 0; s < SLICES; s++) begin : g_pop
    assign pop[s] = arb_free & head_valid[s] & (grant == 3'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 3'(SLICES - 1);
      arb_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
      res_credit <= '0;
    end
    else begin
      if (arb_free) begin
        arb_valid_q <= any;
        if (any) begin
          last_q <= grant;
        end
      end
      if (out_free) begin
        out_valid_q <= arb_valid_q;
      end
      res_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (arb_free) begin
      arb_slice_q <= grant;
      arb_data_q <= head[grant];
    end
    if (out_free) begin
      out_slice_q <= arb_slice_q;
      out_data_q <= arb_data_q;
    end
  end

  assign m_axis_tvalid = out_valid_q & rst_n;
  assign m_axis_tdata = out_data_q[127:0];
  assign m_axis_tuser = out_data_q[135:128];
  assign m_axis_tid = out_slice_q;
  assign m_axis_tlast = 1'b1;

endmodule
