`timescale 1ns / 1ps

module control_x_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [2:0] m_axis_tid;
  logic [7:0] m_axis_tuser;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [125:0] scan_out;
  int checked_edges;
  int unknown_edges;
  int results;

  spmv_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tid   (m_axis_tid),
    .m_axis_tuser (m_axis_tuser),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #0.5555 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // synchronous resets act at the first edge of their clock, so checking starts once both clocks have sampled theirs
  logic clk_reset_taken = 1'b0;
  logic pclk_reset_taken = 1'b0;

  always @(posedge clk) if (rst_n === 1'b0) clk_reset_taken <= 1'b1;
  always @(posedge pclk) if (presetn === 1'b0) pclk_reset_taken <= 1'b1;

  task automatic check_controls(input string clock_name);
    logic [4:0] controls;
    if (!(clk_reset_taken && pclk_reset_taken))
      return;
    controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr};
    checked_edges++;
    if ($isunknown(controls)) begin
      unknown_edges++;
      $error("unknown control output at %s edge, %t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b apb_pready %b apb_pslverr %b",
             clock_name, $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr);
    end
  endtask

  always @(posedge clk) check_controls("clk");
  always @(posedge pclk) check_controls("pclk");

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready)
      results++;
    m_axis_tready <= #0.1 $urandom_range(3) != 0;
  end

  task automatic beat(input logic [255:0] data, input logic last);
    @(posedge clk);
    #0.1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
    #0.1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  function automatic logic [255:0] header(input logic [3:0] opcode, input logic [7:0] slices, input logic buffer,
                                          input logic [7:0] address, input logic [8:0] count);
    header = '0;
    header[3:0] = opcode;
    header[15:8] = slices;
    header[16] = buffer;
    header[31:24] = address;
    header[40:32] = count;
  endfunction

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #0.1;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // an unknown handshake can stall the sequence below
  initial begin
    #5us;
    $fatal(1, "FOUR STATE FAIL the sequence stalled after %0d clock edges, %0d with an unknown control output",
           checked_edges, unknown_edges);
  end

  initial begin
    checked_edges = 0;
    unknown_edges = 0;
    results = 0;
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    #0.3 rst_n = 1'b1;
    #1.7 presetn = 1'b1;
    repeat (40) @(posedge clk);

    // an error register left unknown, as if it had no reset, must fail the check
    if ($test$plusargs("unknown_state")) begin
      force dut.u_apb.pslverr_q = 1'bx;
      repeat (4) @(posedge pclk);
      release dut.u_apb.pslverr_q;
    end

    // register reads and a write
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b1, 12'h020, 32'h1);
    apb_access(1'b0, 12'h014, '0);

    // one block with a single element 1.0 in slice 0, its x and its job
    beat(header(4'd1, 8'h01, 1'b0, 8'd0, 9'd1), 1'b0);
    beat(256'h1_000_00_0001, 1'b1);
    beat(header(4'd2, 8'h01, 1'b0, 8'd0, 9'd1), 1'b0);
    beat(256'h3f80, 1'b1);
    beat(header(4'd3, 8'h01, 1'b0, 8'd0, 9'd1), 1'b0);
    beat(256'h3f80, 1'b1);
    beat(header(4'd4, 8'h01, 1'b0, 8'd0, 9'd1), 1'b1);

    // a malformed packet, then the error flags over APB
    beat(header(4'd15, 8'h01, 1'b0, 8'd0, 9'd1), 1'b1);
    repeat (200) @(posedge clk);
    apb_access(1'b0, 12'h00c, '0);

    // rst_n alone in mid-stream
    fork
      beat(header(4'd1, 8'h02, 1'b0, 8'd0, 9'd2), 1'b0);
      begin
        repeat (3) @(posedge clk);
        #0.2 rst_n = 1'b0;
      end
    join_any
    disable fork;
    s_axis_tvalid = 1'b0;
    repeat (10) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (100) @(posedge clk);
    apb_access(1'b0, 12'h008, '0);

    $display("FOUR STATE %s %0d clock edges checked, %0d with an unknown control output, %0d results taken",
             unknown_edges || !checked_edges ? "FAIL" : "PASS", checked_edges, unknown_edges, results);
    $finish;
  end

endmodule
