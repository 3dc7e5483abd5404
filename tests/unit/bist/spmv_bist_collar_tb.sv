module spmv_bist_collar_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         func_ce = 1'b0;
  logic         func_we = 1'b0;
  logic [7:0]   func_addr = '0;
  logic [127:0] func_wdata = '0;
  logic         bist_en = 1'b0;
  logic         bist_clear = 1'b0;
  logic         bist_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_data = 1'b0;
  logic [63:0]  rdata64;
  logic [127:0] rdata128;
  logic         fail64;
  logic         fail128;

  string        test_name;
  string        fault_text;
  bit           fault64;
  bit           fault128;
  int           errors = 0;

  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  spmv_bist_collar #(.WIDTH(64)) u_collar64 (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (func_ce),
    .func_we    (func_we),
    .func_addr  (func_addr),
    .func_wdata (func_wdata[63:0]),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .rdata      (rdata64),
    .fail       (fail64)
  );

  spmv_bist_collar #(.WIDTH(128)) u_collar128 (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (func_ce),
    .func_we    (func_we),
    .func_addr  (func_addr),
    .func_wdata (func_wdata),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .rdata      (rdata128),
    .fail       (fail128)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t %s", $realtime, message);
    end
  endtask

  // stimulus changes 100 ps after the edge, as a register would, to stay clear of races at the edge
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_fail(input bit want64, input bit want128, input string where);
    @(negedge clk);
    check(fail64 == want64, $sformatf("%s: fail64 %b, expected %b", where, fail64, want64));
    check(fail128 == want128, $sformatf("%s: fail128 %b, expected %b", where, fail128, want128));
    tick();
  endtask

  // bist pins
  task automatic bist_op(input logic we, input logic [7:0] addr, input logic data);
    bist_ce <= 1'b1;
    bist_we <= we;
    bist_addr <= addr;
    bist_data <= data;
    bist_clear <= 1'b0;
    tick();
  endtask

  task automatic bist_idle(input int cycles);
    bist_ce <= 1'b0;
    bist_we <= 1'b0;
    bist_clear <= 1'b0;
    repeat (cycles)
      tick();
  endtask

  task automatic bist_clear_pulse();
    bist_ce <= 1'b0;
    bist_clear <= 1'b1;
    tick();
    bist_clear <= 1'b0;
  endtask

  // functional reference
  logic [127:0] shadow64 [256];
  logic [127:0] shadow128 [256];
  logic         read_pending = 1'b0;
  logic [63:0]  read_expect64;
  logic [127:0] read_expect128;
  int           func_writes = 0;
  int           func_reads = 0;

  always @(posedge clk) begin
    read_pending <= func_ce & ~bist_en;
    read_expect64 <= shadow64[func_addr][63:0] ^ 64'(fault64);
    read_expect128 <= shadow128[func_addr] ^ 128'(fault128);
    if (func_ce && func_we && !bist_en) begin
      shadow64[func_addr] <= {64'd0, func_wdata[63:0]};
      shadow128[func_addr] <= func_wdata;
    end
  end

  always @(negedge clk) begin
    if (read_pending && test_name == "func") begin
      func_reads++;
      check(rdata64 === read_expect64, $sformatf("rdata64 %h, expected %h", rdata64, read_expect64));
      check(rdata128 === read_expect128, $sformatf("rdata128 %h, expected %h", rdata128, read_expect128));
    end
  end

  // write latency through the trace
  task automatic func_write(input logic [7:0] addr, input logic [127:0] data);
    realtime landing;
    int      logged;
    func_ce <= 1'b1;
    func_we <= 1'b1;
    func_addr <= addr;
    func_wdata <= data;
    logged = sram_trace_pkg::writes.size();
    tick();
    landing = $realtime - 0.1;
    func_ce <= 1'b0;
    func_we <= 1'b0;
    func_writes++;
    check(sram_trace_pkg::writes.size() == logged + 2, $sformatf("func write seen %0d times", sram_trace_pkg::writes.size() - logged));
    while (sram_trace_pkg::writes.size() > logged) begin
      sram_trace_pkg::write_t entry;
      entry = sram_trace_pkg::writes.pop_back();
      check(entry.stamp > landing - 0.01 && entry.stamp < landing + 0.01, $sformatf("write landed at %0t, expected %0t", entry.stamp, landing));
      check(entry.address == int'(addr), "write address");
      check(sram_trace_pkg::path_contains(entry.path, "u_collar"), $sformatf("write path %s", entry.path));
    end
  endtask

  task automatic run_func();
    int writes_before;
    bist_en <= 1'b0;
    for (int a = 0; a < 256; a++) begin
      func_write(8'(a), {$urandom, $urandom, $urandom, $urandom});
    end

    // mixed traffic, read data checked one edge after the macro samples it
    for (int i = 0; i < 3000; i++) begin
      func_ce <= ($urandom % 4) != 0;
      func_we <= ($urandom % 3) == 0;
      func_addr <= 8'($urandom % 16);
      func_wdata <= {$urandom, $urandom, $urandom, $urandom};
      tick();
    end
    func_ce <= 1'b0;
    func_we <= 1'b0;
    tick();

    // bist pins are ignored while bist_en is low
    writes_before = sram_trace_pkg::write_count;
    for (int i = 0; i < 500; i++) begin
      bist_op(1'($urandom), 8'($urandom), 1'($urandom));
    end
    bist_idle(3);
    check(sram_trace_pkg::write_count == writes_before, "bist pins wrote with bist_en low");
    expect_fail(1'b0, 1'b0, "bist reads with bist_en low");

    // functional pins are ignored while bist_en is high
    bist_en <= 1'b1;
    writes_before = sram_trace_pkg::write_count;
    for (int i = 0; i < 500; i++) begin
      func_ce <= 1'b1;
      func_we <= 1'b1;
      func_addr <= 8'($urandom);
      func_wdata <= {$urandom, $urandom, $urandom, $urandom};
      tick();
    end
    func_ce <= 1'b0;
    func_we <= 1'b0;
    tick();
    check(sram_trace_pkg::write_count == writes_before, "functional pins wrote with bist_en high");
    bist_en <= 1'b0;
    tick();

    // contents survive both
    for (int a = 0; a < 256; a++) begin
      func_ce <= 1'b1;
      func_we <= 1'b0;
      func_addr <= 8'(a);
      tick();
    end
    func_ce <= 1'b0;
    repeat (3)
      tick();
    check(func_reads > 2500, $sformatf("only %0d functional reads checked", func_reads));
  endtask

  task automatic run_align();
    bist_en <= 1'b1;
    bist_clear_pulse();
    bist_op(1'b1, 8'd0, 1'b0);
    bist_op(1'b1, 8'd1, 1'b1);

    // back-to-back reads of opposite words, then a gap
    bist_op(1'b0, 8'd0, 1'b0);
    bist_op(1'b0, 8'd1, 1'b1);
    bist_op(1'b0, 8'd0, 1'b0);
    bist_idle(1);
    bist_op(1'b0, 8'd1, 1'b1);
    bist_op(1'b1, 8'd1, 1'b0);
    bist_op(1'b1, 8'd1, 1'b1);
    bist_idle(3);
    expect_fail(1'b0, 1'b0, "matching reads");

    // a mismatch lands exactly two edges after the read sits on the collar pins
    bist_op(1'b0, 8'd1, 1'b0);
    bist_idle(0);
    check(fail64 == 1'b0 && fail128 == 1'b0, "fail one edge after the read");
    tick();
    check(fail64 == 1'b1 && fail128 == 1'b1, "fail two edges after the read");

    // sticky until cleared
    bist_op(1'b0, 8'd0, 1'b0);
    bist_idle(5);
    expect_fail(1'b1, 1'b1, "sticky");
    bist_clear_pulse();
    expect_fail(1'b0, 1'b0, "after clear");

    // a mismatch landing on the clear edge is kept
    bist_op(1'b0, 8'd0, 1'b1);
    bist_clear <= 1'b1;
    bist_ce <= 1'b0;
    tick();
    bist_clear <= 1'b0;
    expect_fail(1'b1, 1'b1, "mismatch on the clear edge");

    // reset clears, and a read in the first cycle after reset is compared
    rst_n <= 1'b0;
    bist_idle(1);
    rst_n <= 1'b1;
    expect_fail(1'b0, 1'b0, "after reset");
    tick();
    bist_op(1'b0, 8'd1, 1'b0);
    bist_idle(2);
    expect_fail(1'b1, 1'b1, "read right after reset");

    // neither writes nor reads with bist_en low are compared
    bist_clear_pulse();
    bist_op(1'b1, 8'd0, 1'b1);
    bist_op(1'b1, 8'd0, 1'b0);
    bist_en <= 1'b0;
    bist_op(1'b0, 8'd0, 1'b1);
    bist_idle(3);
    expect_fail(1'b0, 1'b0, "writes and unselected reads");
  endtask

  task automatic march_element(input bit descending, input bit read_first, input logic read_value,
                               input bit write_second, input logic write_value);
    for (int i = 0; i < 256; i++) begin
      logic [7:0] addr;
      addr = descending ? 8'(255 - i) : 8'(i);
      if (read_first)
        bist_op(1'b0, addr, read_value);
      if (write_second)
        bist_op(1'b1, addr, write_value);
    end
  endtask

  task automatic run_march();
    bist_en <= 1'b1;
    bist_clear_pulse();
    march_element(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    march_element(1'b0, 1'b1, 1'b0, 1'b1, 1'b1);
    march_element(1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    march_element(1'b1, 1'b1, 1'b0, 1'b1, 1'b1);
    march_element(1'b1, 1'b1, 1'b1, 1'b1, 1'b0);
    march_element(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    bist_idle(3);
    expect_fail(fault64, fault128, "march c-");
    bist_en <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "march";
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      fault64 = sram_trace_pkg::path_contains($sformatf("%m.u_collar64.g_sram.u_sram.u_macro"), fault_text);
      fault128 = sram_trace_pkg::path_contains($sformatf("%m.u_collar128.g_sram.u_sram.u_macro"), fault_text);
    end

    // a run with +expect_good claims a fault-free macro, to see the check fail
    if ($test$plusargs("expect_good")) begin
      fault64 = 1'b0;
      fault128 = 1'b0;
    end

    repeat (3)
      tick();
    rst_n <= 1'b1;
    tick();

    case (test_name)
      "func": run_func();
      "align": run_align();
      "march": run_march();
      default: check(1'b0, {"unknown test ", test_name});
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
