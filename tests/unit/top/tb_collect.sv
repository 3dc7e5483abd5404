`timescale 1ns / 1ps

module tb_collect;
  import spmv_pkg::*;
  import spmv_slice_pkg::RES_CREDITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   failures = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [SLICES-1:0]        res_valid = '0;
  logic [SLICES-1:0][7:0]   res_row = '0;
  logic [SLICES-1:0][127:0] res_data = '0;
  logic [SLICES-1:0]        res_credit;
  logic [127:0]             tdata;
  logic                     tvalid;
  logic                     tready = 1'b1;
  logic                     tlast;
  logic [2:0]               tid;
  logic [7:0]               tuser;

  spmv_collect dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .res_valid     (res_valid),
    .res_row       (res_row),
    .res_data      (res_data),
    .res_credit    (res_credit),
    .m_axis_tdata  (tdata),
    .m_axis_tvalid (tvalid),
    .m_axis_tready (tready),
    .m_axis_tlast  (tlast),
    .m_axis_tid    (tid),
    .m_axis_tuser  (tuser)
  );

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      failures++;
      $display("FAIL %0d: %s", cycle, text);
    end
  endtask

  // slice result queues: rows wait here until a credit lets them out
  int           backlog [SLICES];
  int           credit [SLICES];
  logic [SLICES-1:0] credit_in = '0;
  int           sent_row [SLICES];
  int           sent_edge [SLICES][$];
  int           expect_row [SLICES];
  int           received = 0;
  int           beats_in_window = 0;
  bit           window = 1'b0;
  int           order [$];
  int           latency [$];

  // the slice registers res_credit before counting it, and drives res_valid from a register
  always @(posedge clk) begin
    #0.1;
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credit[s] = RES_CREDITS;
        res_valid[s] = 1'b0;
        sent_row[s] = 0;
      end
      else begin
        if (credit_in[s]) begin
          credit[s]++;
        end
        check(credit[s] >= 0 && credit[s] <= RES_CREDITS, $sformatf("slice %0d credit %0d", s, credit[s]));
        res_valid[s] = 1'b0;
        if (backlog[s] > 0 && credit[s] > 0) begin
          res_valid[s] = 1'b1;
          res_row[s] = 8'(sent_row[s]);
          res_data[s] = {32'(s), 32'(sent_row[s]), $urandom, $urandom};
          sent_edge[s].push_back(cycle);
          sent_row[s]++;
          backlog[s]--;
          credit[s]--;
        end
      end
    end
  end

  always @(negedge clk) begin
    credit_in <= res_credit;
    if (rst_n && tvalid && tready) begin
      int s;
      s = int'(tid);
      check(tlast, "tlast must be set on every beat");
      check(tdata[127:96] == 32'(s), "row carries another slice's data");
      check(int'(tuser) == expect_row[s] % 256, $sformatf("slice %0d row %0d, expected %0d", s, tuser, expect_row[s]));
      check(tdata[95:64] == 32'(expect_row[s]), "row data out of order");
      latency.push_back(cycle - sent_edge[s][0]);
      void'(sent_edge[s].pop_front());
      expect_row[s]++;
      received++;
      order.push_back(s);
      if (window) begin
        beats_in_window++;
      end
    end
  end

  // a beat must stay put while it waits for tready
  logic [127:0] held_data;
  logic [2:0]   held_id;
  bit           waiting = 1'b0;

  always @(negedge clk) begin
    if (waiting && rst_n) begin
      check(tvalid && tdata == held_data && tid == held_id, "beat changed while not taken");
    end
    waiting = rst_n && tvalid && !tready;
    held_data = tdata;
    held_id = tid;
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    int limit = 5000;
    bit busy;
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (backlog[s] != 0 || sent_edge[s].size() != 0) busy = 1'b1;
      end
      limit--;
    end while (busy && limit > 0);
    check(limit > 0, "rows never drained");
  endtask

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      backlog[s] = 0;
      expect_row[s] = 0;
    end
    settle(4);
    #0.2 rst_n = 1'b1;
    settle(2);

    // one row alone from each slice: three edges from the slice register to the output register
    for (int s = SLICES - 1; s >= 0; s--) begin
      latency.delete();
      backlog[s] = 1;
      drain();
      check(latency.size() == 1 && latency[0] == 3, $sformatf("slice %0d single row latency %0d", s, latency[0]));
    end

    // every slice busy: one row per cycle, in strict rotation
    for (int s = 0; s < SLICES; s++) backlog[s] = 100;
    settle(20);
    window = 1'b1;
    settle(400);
    window = 1'b0;
    check(beats_in_window == 400, $sformatf("full rate: %0d rows in 400 cycles", beats_in_window));
    drain();
    for (int i = 8; i + 8 <= order.size() && i < 700; i += 8) begin
      bit [SLICES-1:0] seen = '0;
      for (int j = 0; j < 8; j++) seen[order[i + j]] = 1'b1;
      check(seen == '1, $sformatf("rotation broken at beat %0d", i));
    end

    // uneven load with back-pressure
    order.delete();
    fork
      begin
        for (int n = 0; n < 3000; n++) begin
          @(posedge clk);
          #0.2 tready = ($urandom_range(3, 0) != 0);
        end
        tready = 1'b1;
      end
      begin
        for (int n = 0; n < 300; n++) begin
          @(posedge clk);
          backlog[$urandom_range(SLICES - 1, 0)] += $urandom_range(3, 0);
          backlog[2] += 1;
        end
      end
    join
    drain();

    // two slices against each other get alternate turns
    order.delete();
    backlog[1] = 50;
    backlog[6] = 50;
    drain();
    for (int i = 1; i < 100; i++) begin
      check(order[i] != order[i - 1], $sformatf("two slices: beat %0d repeats slice %0d", i, order[i]));
    end

    // reset drops tvalid at once
    backlog[3] = 20;
    settle(5);
    tready = 1'b0;
    settle(3);
    #0.3 rst_n = 1'b0;
    #0.05 check(!tvalid, "tvalid must fall as reset asserts");
    settle(3);
    for (int s = 0; s < SLICES; s++) begin
      backlog[s] = 0;
      sent_edge[s].delete();
      expect_row[s] = 0;
    end
    #0.2 rst_n = 1'b1;
    tready = 1'b1;
    backlog[3] = 4;
    drain();

    $display("rows %0d", received);
    if (failures == 0) begin
      $display("PASS tb_collect");
    end
    else begin
      $display("FAIL tb_collect: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL tb_collect: timeout");
    $finish;
  end

endmodule
