module spmv_bist_ctrl_tb;

  localparam int MAX_CYCLES = 40000;
  localparam int ACCESSES = 2560;
  localparam int SETTLE = 8;
  localparam int DRAIN = 16;
  localparam int BROADCAST_STAGES = 3;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       start = 1'b0;
  logic       quiet = 1'b0;
  logic       hold;
  logic       busy;
  logic       done;
  logic       bist_en;
  logic       bist_clear;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;

  string      test_name;
  int         errors = 0;

  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  initial begin
    #40000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  spmv_bist_ctrl u_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .quiet      (quiet),
    .hold       (hold),
    .busy       (busy),
    .done       (done),
    .bist_en    (bist_en),
    .bist_clear (bist_clear),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("ERROR %0t %s", $realtime, message);
    end
  endtask

  // stimulus changes 100 ps after the edge, as a register would, to stay clear of races at the edge
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  // cycle log: entry n holds the outputs after edge n and the inputs that edge n + 1 samples
  int  cycle = 0;
  bit  log_quiet [MAX_CYCLES];
  bit  log_hold [MAX_CYCLES];
  bit  log_busy [MAX_CYCLES];
  bit  log_done [MAX_CYCLES];
  bit  log_en [MAX_CYCLES];
  bit  log_clear [MAX_CYCLES];
  bit  log_ce [MAX_CYCLES];
  bit  [9:0] log_access [MAX_CYCLES];

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle < MAX_CYCLES) begin
      log_quiet[cycle] = quiet;
      log_hold[cycle] = hold;
      log_busy[cycle] = busy;
      log_done[cycle] = done;
      log_en[cycle] = bist_en;
      log_clear[cycle] = bist_clear;
      log_ce[cycle] = bist_ce;
      log_access[cycle] = {bist_we, bist_addr, bist_data};
    end
  end

  // march c- reference
  logic [9:0] march [$];

  function automatic void build_march();
    for (int a = 0; a < 256; a++) begin
      march.push_back({1'b1, 8'(a), 1'b0});
    end
    for (int a = 0; a < 256; a++) begin
      march.push_back({1'b0, 8'(a), 1'b0});
      march.push_back({1'b1, 8'(a), 1'b1});
    end
    for (int a = 0; a < 256; a++) begin
      march.push_back({1'b0, 8'(a), 1'b1});
      march.push_back({1'b1, 8'(a), 1'b0});
    end
    for (int a = 255; a >= 0; a--) begin
      march.push_back({1'b0, 8'(a), 1'b0});
      march.push_back({1'b1, 8'(a), 1'b1});
    end
    for (int a = 255; a >= 0; a--) begin
      march.push_back({1'b0, 8'(a), 1'b1});
      march.push_back({1'b1, 8'(a), 1'b0});
    end
    for (int a = 0; a < 256; a++) begin
      march.push_back({1'b0, 8'(a), 1'b0});
    end
  endfunction

  // one run from the edge that samples start to the done pulse
  task automatic check_run(input int first, output int last);
    int enable_edge;
    int quiet_edge;
    bit quiet_late;

    last = -1;
    for (int n = first; n < cycle; n++) begin
      if (log_done[n]) begin
        last = n;
        break;
      end
    end
    check(last > first, "no done pulse");
    if (last <= first)
      return;

    enable_edge = -1;
    for (int n = first; n <= last; n++) begin
      check(log_hold[n] == (n < last), $sformatf("hold %b at edge %0d", log_hold[n], n));
      check(log_busy[n] == (n < last), $sformatf("busy %b at edge %0d", log_busy[n], n));
      check(log_done[n] == (n == last), $sformatf("done %b at edge %0d", log_done[n], n));
      if (enable_edge < 0 && log_en[n])
        enable_edge = n;
    end
    check(enable_edge > first + SETTLE - 1, "bist_en never rose, or rose before the settle time");
    if (enable_edge <= first + SETTLE - 1)
      return;

    // quiet seen on the last SETTLE edges before bist_en, and not one edge earlier
    quiet_late = 1'b1;
    for (int j = 1; j <= SETTLE; j++) begin
      check(log_quiet[enable_edge - j] && log_hold[enable_edge - j], $sformatf("quiet or hold low %0d edges before bist_en", j));
      quiet_late &= log_quiet[enable_edge - j - 1] && log_hold[enable_edge - j - 1];
    end
    check(!quiet_late, "bist_en rose one edge late");
    quiet_edge = enable_edge - SETTLE + 1;

    for (int n = first; n <= last; n++) begin
      bit in_march;
      in_march = n > enable_edge && n <= enable_edge + ACCESSES;
      check(log_clear[n] == (n == enable_edge), $sformatf("bist_clear %b at edge %0d", log_clear[n], n));
      check(log_en[n] == (n >= enable_edge && n <= enable_edge + ACCESSES), $sformatf("bist_en %b at edge %0d", log_en[n], n));
      check(log_ce[n] == in_march, $sformatf("bist_ce %b at edge %0d", log_ce[n], n));
      if (in_march)
        check(log_access[n] == march[n - enable_edge - 1], $sformatf("access %0d is %h, expected %h", n - enable_edge - 1, log_access[n], march[n - enable_edge - 1]));
    end
    check(last == enable_edge + ACCESSES + DRAIN, $sformatf("drain of %0d cycles", last - enable_edge - ACCESSES));

    $display("cycles from start to done: %0d", last - first);
    $display("cycles from the first quiet edge to done: %0d", last - quiet_edge);
  endtask

  task automatic pulse_start();
    start <= 1'b1;
    tick();
    start <= 1'b0;
  endtask

  task automatic wait_done();
    int limit;
    limit = cycle + 4000;
    while (!done && cycle < limit)
      tick();
  endtask

  int last_done;

  task automatic finish_run(input int first);
    int last;
    int done_edge;
    wait_done();
    done_edge = cycle;
    tick();
    check_run(first, last);
    check(last == done_edge, "done edge");
    last_done = last;
  endtask

  task automatic expect_idle(input string where);
    check(!hold && !busy && !done && !bist_en && !bist_ce && !bist_clear, {"not idle ", where});
  endtask

  task automatic run_sequence();
    quiet <= 1'b1;
    pulse_start();
    finish_run(cycle);

    // again in the first cycle after done
    pulse_start();
    finish_run(cycle);
  endtask

  task automatic run_handshake();
    int first;
    quiet <= 1'b0;
    pulse_start();
    first = cycle;
    repeat (20)
      tick();
    check(hold && busy && !bist_en, "hold while waiting for quiet");

    // quiet that drops before the settle time restarts the wait
    quiet <= 1'b1;
    repeat (SETTLE - 1)
      tick();
    quiet <= 1'b0;
    tick();
    quiet <= 1'b1;
    repeat (5)
      tick();
    quiet <= 1'b0;
    repeat (3)
      tick();

    // start is ignored while busy, and quiet no longer matters once the march runs
    pulse_start();
    quiet <= 1'b1;
    repeat (SETTLE + 100)
      tick();
    check(bist_en, "march running");
    quiet <= 1'b0;
    pulse_start();
    finish_run(first);
    repeat (50)
      tick();
    expect_idle("after done");
    for (int n = last_done + 1; n < cycle; n++)
      check(!log_busy[n], "a start while busy began a second run");
  endtask

  task automatic reset_at(input int delay, input int length);
    repeat (delay)
      tick();
    rst_n <= 1'b0;
    tick();
    expect_idle($sformatf("on the reset edge, %0d cycles in", delay));
    repeat (length - 1) begin
      pulse_start();
      expect_idle("with start during reset");
    end
    rst_n <= 1'b1;
  endtask

  task automatic run_reset();
    quiet <= 1'b1;

    // in the quiet wait, in the march, near its end and in the drain
    pulse_start();
    reset_at(3, 1);
    pulse_start();
    reset_at(500, 3);
    pulse_start();
    reset_at(SETTLE + ACCESSES - 2, 2);
    pulse_start();
    reset_at(SETTLE + ACCESSES + 5, 1);
    repeat (10)
      tick();
    expect_idle("after the resets");

    // a start in the first cycle after reset runs in full
    rst_n <= 1'b0;
    tick();
    rst_n <= 1'b1;
    pulse_start();
    finish_run(cycle);
  endtask

  // system: controller, broadcast stages, slice input register, collars, fail return stages
  logic [12:0]  broadcast [BROADCAST_STAGES + 1];
  logic [12:0]  slice_in;
  logic         fail64;
  logic         fail128;
  logic [1:0]   fail_return [3];
  logic         last_read_error = 1'b0;
  int           accesses_seen = 0;
  logic         flip;

  assign flip = last_read_error && bist_ce && accesses_seen == ACCESSES - 1;
  assign slice_in = broadcast[BROADCAST_STAGES];

  always @(posedge clk) begin
    if (bist_ce)
      accesses_seen <= accesses_seen + 1;
    broadcast[0] <= {bist_en, bist_clear, bist_ce, bist_we, bist_addr, bist_data ^ flip};
    for (int i = 1; i <= BROADCAST_STAGES; i++)
      broadcast[i] <= broadcast[i - 1];
    fail_return[0] <= {fail128, fail64};
    fail_return[1] <= fail_return[0];
    fail_return[2] <= fail_return[1];
  end

  spmv_bist_collar #(.WIDTH(64)) u_collar64 (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (1'b0),
    .func_we    (1'b0),
    .func_addr  (8'd0),
    .func_wdata (64'd0),
    .bist_en    (slice_in[12]),
    .bist_clear (slice_in[11]),
    .bist_ce    (slice_in[10]),
    .bist_we    (slice_in[9]),
    .bist_addr  (slice_in[8:1]),
    .bist_data  (slice_in[0]),
    .rdata      (),
    .fail       (fail64)
  );

  spmv_bist_collar #(.WIDTH(128)) u_collar128 (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_ce    (1'b0),
    .func_we    (1'b0),
    .func_addr  (8'd0),
    .func_wdata (128'd0),
    .bist_en    (slice_in[12]),
    .bist_clear (slice_in[11]),
    .bist_ce    (slice_in[10]),
    .bist_we    (slice_in[9]),
    .bist_addr  (slice_in[8:1]),
    .bist_data  (slice_in[0]),
    .rdata      (),
    .fail       (fail128)
  );

  task automatic run_system();
    string fault_text;
    bit    fault64;
    bit    fault128;
    int    first;

    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      fault64 = sram_trace_pkg::path_contains($sformatf("%m.u_collar64.g_sram.u_sram.u_macro"), fault_text);
      fault128 = sram_trace_pkg::path_contains($sformatf("%m.u_collar128.g_sram.u_sram.u_macro"), fault_text);
    end
    last_read_error = $test$plusargs("last_read_error");
    fault64 |= last_read_error;
    fault128 |= last_read_error;

    // a run with +expect_good claims fault-free macros, to see the check fail
    if ($test$plusargs("expect_good")) begin
      fault64 = 1'b0;
      fault128 = 1'b0;
    end

    quiet <= 1'b1;
    pulse_start();
    first = cycle;
    wait_done();
    check(fail_return[2] == {fault128, fault64}, $sformatf("fail flags %b at done, expected %b", fail_return[2], {fault128, fault64}));
    finish_run(first);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sequence";
    build_march();
    check(march.size() == ACCESSES, "reference length");

    repeat (3)
      tick();
    rst_n <= 1'b1;
    tick();

    case (test_name)
      "sequence": run_sequence();
      "handshake": run_handshake();
      "reset": run_reset();
      "system": run_system();
      default: check(1'b0, {"unknown test ", test_name});
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
