`timescale 1ns/1ps

module spmv_tb;
  import spmv_tb_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int BIST_CYCLES_MAX = 16000;
  localparam int BIST_OPERATIONS = 2560;
  localparam real PCLK_PERIOD_NS = 5.0;

  // a lone row from its START_JOB handshake: input and column registers (2 edges), the slice from
  // job_start at its input register to res_valid at its pin in cycle 23 (24 edges), and the
  // collector's column, arbiter and output registers (3 edges)
  localparam int LONE_ROW_EDGES = 29;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tid;
  logic [7:0]   m_axis_tuser;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;

  real period_ns;
  int cycle = 0;
  string test_name;
  int unsigned seed = 1;
  // the simulator's split of long processes loses the state of a blocking join, so every fork here ends
  // in join_none and the caller waits for its branches to count themselves done
  int unsigned branches_done = 0;
  int rows = 4;
  logic bist_window = 1'b0;

  spmv_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  spmv_tb_source u_source (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tready (s_axis_tready)
  );

  spmv_tb_results u_results (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tid    (m_axis_tid),
    .tuser  (m_axis_tuser),
    .tready (m_axis_tready)
  );

  spmv_tb_loads u_loads (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .bist_window (bist_window),
    .tdata       (s_axis_tdata),
    .tvalid      (s_axis_tvalid),
    .tlast       (s_axis_tlast),
    .tready      (s_axis_tready)
  );

  spmv_tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  spmv_tb_axis_rules u_s_axis_rules (
    .clk     (clk),
    .active  (rst_n),
    .valid   (s_axis_tvalid),
    .ready   (s_axis_tready),
    .payload ({143'd0, s_axis_tlast, s_axis_tdata})
  );

  spmv_tb_axis_rules u_m_axis_rules (
    .clk     (clk),
    .active  (rst_n),
    .valid   (m_axis_tvalid),
    .ready   (m_axis_tready),
    .payload ({260'd0, m_axis_tid, m_axis_tuser, m_axis_tlast, m_axis_tdata})
  );

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // pclk starts at a phase that never lines up with clk for long
  initial begin
    #0.377;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // scan inputs toggle through the random runs: with scan_en low they must change nothing, which the
  // functional constraints rely on when they give the scan input paths the shift period
  int unsigned scan_state = 32'h1F2E3D4C;

  always @(posedge clk) begin
    if (test_name == "random") begin
      scan_state = next_random(scan_state);
      scan_in <= {4{scan_state}};
    end
  end

  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES)
      fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, cycle));
  end

  // no handshake in clk reset or while its synchronizer still holds the logic
  int clk_edges_since_reset = 0;
  int first_accept_after_reset = -1;

  always @(posedge clk) begin
    if (!rst_n)
      clk_edges_since_reset <= 0;
    else if (clk_edges_since_reset < 1000)
      clk_edges_since_reset <= clk_edges_since_reset + 1;
    if (!rst_n || clk_edges_since_reset < 4) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is not low at clk edge %0d of reset", clk_edges_since_reset));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is not low at clk edge %0d of reset", clk_edges_since_reset));
    end
    if (rst_n && s_axis_tvalid && s_axis_tready === 1'b1 && first_accept_after_reset < 0)
      first_accept_after_reset <= clk_edges_since_reset + 1;
  end

  // after a BIST packet boundary only the next header may enter, and the beat behind it waits for the test
  int hold_from_edge = -1;
  int accepts_after_hold = 0;
  int first_accept_after_hold = -1;
  int bist_accept_cycle = -1;

  always @(posedge clk) begin
    if (hold_from_edge >= 0 && rst_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
      accepts_after_hold++;
      if (accepts_after_hold >= 2 && cycle < hold_from_edge + BIST_OPERATIONS)
        fail($sformatf("second beat accepted %0d cycles after the packet boundary where BIST holds the stream",
                       cycle - hold_from_edge));
      if (accepts_after_hold == 2)
        first_accept_after_hold <= cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      u_loads.note_result(int'(m_axis_tid));
  end

  // last cycles in which STATUS bits could still be set, so that reads can allow for the synchronizers
  localparam int STATUS_SETTLE = 40;
  int running_until [SLICES];
  int pending_until [SLICES];
  int bist_until = -1000;
  int rst_n_changed = 0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      running_until[s] = -1000;
      pending_until[s] = -1000;
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (u_loads.jobs_open(s) > 0)
        running_until[s] <= cycle;
      if (u_loads.jobs_open(s) > 1)
        pending_until[s] <= cycle;
    end
    if (bist_window)
      bist_until <= cycle;
  end

  always @(rst_n)
    rst_n_changed = cycle;

  always @(negedge rst_n) begin
    #(period_ns * 0.1);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail("s_axis_tready or m_axis_tvalid still high after rst_n was asserted");
  end

  task automatic step();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      step();
  endtask

  task automatic pstep();
    @(posedge pclk);
    #(PCLK_PERIOD_NS * 0.1);
  endtask

  function automatic int unsigned draw();
    seed = next_random(seed);
    return seed;
  endfunction

  // rst_n, asserted and released 0.3 of a period after an edge
  task automatic assert_rst_n();
    step();
    #(period_ns * 0.2);
    rst_n = 1'b0;
  endtask

  task automatic release_rst_n();
    step();
    #(period_ns * 0.2);
    rst_n = 1'b1;
    first_accept_after_reset = -1;
  endtask

  // STATUS may show only jobs and holds that the testbench knows of, once the synchronizers have settled
  task automatic read_status(output logic [31:0] value);
    int started;
    started = cycle;
    u_apb.read_ok(REG_STATUS, value);
    if (rst_n && rst_n_changed + STATUS_SETTLE < started && value[16] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h with rst_n high since cycle %0d", value, rst_n_changed));
    if (!rst_n && rst_n_changed + STATUS_SETTLE < started && value[17:0] !== 18'd0)
      fail($sformatf("STATUS reads 0x%08h with rst_n low since cycle %0d", value, rst_n_changed));
    for (int s = 0; s < SLICES; s++) begin
      if (value[s] === 1'b1 && running_until[s] + STATUS_SETTLE < started)
        fail($sformatf("STATUS reads 0x%08h at cycle %0d: slice %0d shown running, its jobs finished by cycle %0d",
                       value, started, s, running_until[s]));
      if (value[8 + s] === 1'b1 && pending_until[s] + STATUS_SETTLE < started)
        fail($sformatf("STATUS reads 0x%08h at cycle %0d: slice %0d shown pending, at most one job open since cycle %0d",
                       value, started, s, pending_until[s]));
    end
    if (value[17] === 1'b1 && bist_until + STATUS_SETTLE < started)
      fail($sformatf("STATUS reads 0x%08h at cycle %0d, stream shown held with no BIST since cycle %0d", value,
                     started, bist_until));
  endtask

  task automatic status_settled(input logic [31:0] expected, input string what);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      read_status(value);
      if (value === expected)
        return;
    end
    fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic wait_clk_domain_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    status = '0;
    while (status[16] !== 1'b1) begin
      read_status(status);
      tries++;
      if (tries > 50)
        fail("STATUS never shows the clk domain out of reset");
    end
  endtask

  // both resets fall before the first clock edge, so every check runs from reset on
  task automatic start_up();
    logic [31:0] value;
    bit error;
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(8);
    pstep();
    #1.3;
    presetn = 1'b1;
    branches_done = 0;
    fork
      begin
        release_rst_n();
        branches_done++;
      end
      begin
        u_apb.read_now(REG_ID, value, error);
        if (u_apb.last_waits > 2)
          fail($sformatf("APB read set up in the first pclk cycle after presetn took %0d wait states",
                         u_apb.last_waits));
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    wait_clk_domain_ready();
    u_apb.read_ok(REG_CONFIG, value);
    rows = int'(value[3:0]);
    u_apb.read_ok(REG_BIST_STATUS, value);
    if (value !== {30'd0, BIST_IDLE})
      fail($sformatf("BIST_STATUS reads 0x%08h after reset, expected idle", value));
    u_apb.read_ok(REG_ERROR, value);
    if (value !== 32'd0)
      fail($sformatf("ERROR reads 0x%08h after reset", value));
    read_perf(value, error);
    if (value !== 32'd0 || error)
      fail("PERF_ROWS or PERF_CYCLES not 0 after reset");
  endtask

  task automatic read_perf(output logic [31:0] perf_rows, output bit cycles_nonzero);
    logic [31:0] perf_cycles;
    u_apb.read_ok(REG_PERF_ROWS, perf_rows);
    u_apb.read_ok(REG_PERF_CYCLES, perf_cycles);
    cycles_nonzero = perf_cycles != 32'd0;
  endtask

  // a short rst_n pulse between cases, so every case starts from reset
  task automatic pulse_rst_n();
    assert_rst_n();
    wait_cycles(4);
    release_rst_n();
    wait_cycles(4);
    wait_clk_domain_ready();
  endtask

  // register reads during traffic with no BIST, no error and no snapshot, so every value is known
  bit polling = 1'b0;

  task automatic poll_registers();
    logic [31:0] value;
    polling = 1'b1;
    while (polling) begin
      read_status(value);
      u_apb.read_ok(REG_ERROR, value);
      if (value !== 32'd0)
        fail($sformatf("ERROR reads 0x%08h in traffic without faults", value));
      u_apb.read_ok(REG_BIST_STATUS, value);
      if (value !== {30'd0, BIST_IDLE})
        fail($sformatf("BIST_STATUS reads 0x%08h with no BIST started", value));
      u_apb.read_ok(REG_BIST_FAIL0, value);
      if (value !== 32'd0)
        fail($sformatf("BIST_FAIL0 reads 0x%08h with no BIST started", value));
      u_apb.read_ok(REG_PERF_ROWS, value);
      if (value !== 32'd0)
        fail($sformatf("PERF_ROWS reads %0d with no snapshot taken", value));
      u_apb.read_ok(REG_PERF_CYCLES, value);
      if (value !== 32'd0)
        fail($sformatf("PERF_CYCLES reads %0d with no snapshot taken", value));
      u_apb.read_ok(REG_CONFIG, value);
      u_apb.read_ok(REG_BIST_CTRL, value);
    end
  endtask

  function automatic string case_path(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic int meta_error(input string name);
    int handle;
    int value;
    int found;
    string line;
    found = -1;
    handle = $fopen(case_path(name, "meta.txt"), "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", case_path(name, "meta.txt")));
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "error 0x%h", value) == 1)
        found = value;
    end
    $fclose(handle);
    if (found < 0)
      fail($sformatf("%s gives no error line", case_path(name, "meta.txt")));
    return found;
  endfunction

  task automatic load_case(input string name);
    u_source.load(case_path(name, "stream.hex"));
    u_results.load(case_path(name, "expect.hex"));
    $display("case %s: %0d beats in %0d packets, %0d results", name, u_source.beats,
             u_source.packets, u_results.total_expected);
  endtask

  // a missing row shows as a long quiet spell on m_axis
  task automatic wait_results(input string name, input int limit);
    int waited;
    int quiet;
    int seen;
    waited = 0;
    quiet = 0;
    seen = u_results.total_received;
    while (!u_results.complete()) begin
      step();
      waited++;
      quiet = (u_results.total_received == seen) ? quiet + 1 : 0;
      seen = u_results.total_received;
      if (waited > limit || quiet > 3000)
        fail($sformatf("case %s: results missing after %0d cycles:%s", name, waited,
                       u_results.missing_text()));
    end
  endtask

  // every slice owes as many rows as its jobs hold row ends
  task automatic check_owed(input string name);
    for (int s = 0; s < SLICES; s++) begin
      if (u_loads.owed[s] != u_results.expected_count[s])
        fail($sformatf("case %s: jobs on slice %0d close %0d rows, expect.hex lists %0d", name, s,
                       u_loads.owed[s], u_results.expected_count[s]));
    end
  endtask

  task automatic check_idle(input string name, input logic [2:0] error_expected);
    logic [31:0] value;
    wait_cycles(64);
    if (u_loads.pending_text() != "")
      fail($sformatf("case %s: %s", name, u_loads.pending_text()));
    status_settled(32'h0001_0000, $sformatf("case %s with the engine idle", name));
    u_apb.read_ok(REG_ERROR, value);
    if (value !== {29'd0, error_expected})
      fail($sformatf("case %s: ERROR reads 0x%08h, expected 0x%08h", name, value, error_expected));
    if (u_loads.error_flags !== error_expected)
      fail($sformatf("case %s: the stream holds errors 0x%0h, meta.txt says 0x%0h", name,
                     u_loads.error_flags, error_expected));
  endtask

  task automatic run_case(input string name);
    int error_expected;
    error_expected = meta_error(name);
    load_case(name);
    u_loads.clear_counts();
    u_source.play_all();
    wait_results(name, 40000);
    check_owed(name);
    check_idle(name, error_expected[2:0]);
    $display("case %s: %0d results checked, %0d SRAM writes checked three edges after their handshake", name,
             u_results.total_received, u_loads.writes_checked);
  endtask

  // one single-block job at a time on each slice, with m_axis always ready, so that every row crosses
  // the collector alone. The block holds one element, 1.0 times an x of 2.0 in row 0, and each slice
  // returns 2.0 for row 0 and +0.0 for the absent rows.
  task automatic lone_rows();
    localparam int ADDRESS = 250;
    localparam int COLUMN = 33;
    logic [63:0] word;
    logic [255:0] line;
    logic [127:0] sums;
    int waited;
    int edges;
    word = '0;
    word[15:0] = 16'h0001;
    word[23:16] = 8'(COLUMN);
    word[35:24] = 12'(16 * ADDRESS);
    word[36] = 1'b1;
    line = '0;
    line[15:0] = 16'h3F80;
    sums = 128'h0000_0000_0000_0000_0000_0000_4000_0000;

    u_loads.clear_counts();
    u_source.beats = 0;
    u_source.put(0, header(WRITE_DESC, 8'hFF, 1'b0, ADDRESS, 1), 1'b0);
    u_source.put(1, {192'd0, word}, 1'b1);
    u_source.put(2, header(WRITE_VALUE, 8'hFF, 1'b0, ADDRESS, 1), 1'b0);
    u_source.put(3, line, 1'b1);
    u_source.put(4, header(WRITE_X, 8'hFF, 1'b1, COLUMN, 1), 1'b0);
    u_source.put(5, 256'h4000, 1'b1);
    u_source.play_all();

    for (int s = 0; s < SLICES; s++) begin
      u_results.expected[s][0] = {8'd0, sums};
      u_results.expected_count[s] = 1;
    end
    u_results.total_expected = SLICES;
    u_results.restart();
    u_results.ready_percent = 100;
    for (int s = SLICES - 1; s >= 0; s--) begin
      wait_cycles(4);
      u_loads.first_job_edge = -1;
      u_source.beats = 0;
      u_source.put(0, header(START_JOB, 8'(1 << s), 1'b1, ADDRESS, 1), 1'b1);
      u_source.play_all();
      waited = 0;
      while (u_results.received[s] < 1) begin
        step();
        waited++;
        if (waited > 1000)
          fail($sformatf("lone rows: no row from slice %0d", s));
      end
      edges = u_results.last_edge - u_loads.first_job_edge;
      $display("lone rows: slice %0d row on m_axis %0d clk edges after its START_JOB", s, edges);
      if (edges > LONE_ROW_EDGES)
        fail($sformatf("lone rows: slice %0d row reached m_axis %0d clk edges after its START_JOB, at most %0d",
                       s, edges, LONE_ROW_EDGES));
    end
    check_owed("lone rows");
    check_idle("lone rows", 3'd0);
  endtask

  function automatic int first_job_packet();
    for (int p = 0; p < u_source.packets; p++) begin
      if (u_source.packet_opcode(p) == START_JOB)
        return p;
    end
    fail("case has no START_JOB");
    return 0;
  endfunction

  // slices started in the same cycle and never stalled add ROWS block rows each for every cycle counted,
  // so a snapshot during the jobs may fall short of that only by a few cycles of start-up skew
  task automatic check_full_rate_snapshot(input string name);
    logic [31:0] perf_rows;
    logic [31:0] perf_cycles;
    int per_cycle;
    per_cycle = 0;
    for (int s = 0; s < SLICES; s++)
      per_cycle += (u_loads.blocks_started[s] > 0) ? rows : 0;
    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
    u_apb.read_ok(REG_PERF_ROWS, perf_rows);
    u_apb.read_ok(REG_PERF_CYCLES, perf_cycles);
    $display("%s: snapshot during the jobs, PERF_ROWS %0d, PERF_CYCLES %0d", name, perf_rows, perf_cycles);
    if (int'(perf_rows) > per_cycle * int'(perf_cycles) || int'(perf_rows) < per_cycle * (int'(perf_cycles) - 4))
      fail($sformatf("case %s: snapshot during the jobs holds %0d block rows in %0d cycles, at %0d a cycle", name,
                     perf_rows, perf_cycles, per_cycle));
  endtask

  // loads, PERF clear, then the jobs, measured by a PERF snapshot
  task automatic run_measured(input string name, input bit snapshot_mid_run, output int perf_rows,
                              output int perf_cycles);
    int next;
    int job_packet;
    int least_cycles;
    logic [31:0] value;
    bit cycles_nonzero;
    load_case(name);
    u_loads.clear_counts();
    job_packet = first_job_packet();
    u_source.play(0, u_source.packet_first[job_packet], 1'b0, next);
    wait_cycles(8);
    u_apb.write_ok(REG_PERF_CTRL, 32'h2);
    read_perf(value, cycles_nonzero);
    if (value !== 32'd0 || cycles_nonzero)
      fail($sformatf("case %s: PERF_ROWS %0d or PERF_CYCLES not 0 after a clear", name, value));
    u_source.play(u_source.packet_first[job_packet], u_source.beats, 1'b0, next);
    if (snapshot_mid_run) begin
      wait_cycles(200);
      check_full_rate_snapshot(name);
    end
    wait_results(name, 40000);
    check_owed(name);
    wait_cycles(16);
    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
    u_apb.read_ok(REG_PERF_ROWS, value);
    perf_rows = int'(value);
    u_apb.read_ok(REG_PERF_CYCLES, value);
    perf_cycles = int'(value);
    if (perf_rows != 4 * total_blocks())
      fail($sformatf("case %s: PERF_ROWS reads %0d, the jobs hold %0d block rows", name, perf_rows,
                     4 * total_blocks()));

    // no slice retires more than ROWS block rows a cycle, and none before its START_JOB
    least_cycles = 1;
    for (int s = 0; s < SLICES; s++) begin
      if ((4 * u_loads.blocks_started[s] + rows - 1) / rows > least_cycles)
        least_cycles = (4 * u_loads.blocks_started[s] + rows - 1) / rows;
    end
    if (perf_cycles < least_cycles || perf_cycles > u_results.last_edge - u_loads.first_job_edge)
      fail($sformatf("case %s: PERF_CYCLES reads %0d, expected %0d to %0d", name, perf_cycles, least_cycles,
                     u_results.last_edge - u_loads.first_job_edge));

    // an idle engine leaves a second snapshot and a write of 0 unchanged
    u_apb.write_ok(REG_PERF_CTRL, 32'h0);
    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
    u_apb.read_ok(REG_PERF_ROWS, value);
    if (value !== perf_rows)
      fail($sformatf("case %s: PERF_ROWS reads %0d on a second snapshot, %0d on the first", name, value,
                     perf_rows));
    u_apb.read_ok(REG_PERF_CYCLES, value);
    if (value !== perf_cycles)
      fail($sformatf("case %s: PERF_CYCLES reads %0d on a second snapshot, %0d on the first", name, value,
                     perf_cycles));
    check_idle(name, meta_error(name));
  endtask

  function automatic int total_blocks();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++)
      total += u_loads.blocks_started[s];
    return total;
  endfunction

  // a job's first block needs two new lines when its values cross a line end
  function automatic int first_block_lines(input int job);
    logic [63:0] word;
    int lane;
    int nonzeros;
    word = u_loads.descriptor[u_loads.job_slice[job]][u_loads.job_first[job]];
    lane = int'(word[35:24]) % 16;
    nonzeros = popcount16(word[15:0]);
    if (nonzeros == 0)
      return 0;
    return (lane + nonzeros > 16) ? 2 : 1;
  endfunction

  task automatic test_workload();
    int perf_rows;
    int perf_cycles;
    int own_cycles;
    real slots;
    real bar;
    run_measured("workload", 1'b1, perf_rows, perf_cycles);
    own_cycles = u_results.last_edge - u_loads.first_job_edge + 1;
    slots = 4.0 * perf_rows / perf_cycles;
    bar = 126.0 * rows / 4.0;
    $display("workload: PERF_ROWS %0d, PERF_CYCLES %0d, %0d cycles from START_JOB to the last result",
             perf_rows, perf_cycles, own_cycles);
    $display("FIGURE mult_slots_per_cycle %.2f", slots);
    $display("FIGURE cycles %0d", own_cycles);
    if (slots < bar)
      fail($sformatf("workload: %.2f multiply slots per cycle, below %.2f", slots, bar));
    if (own_cycles < perf_cycles)
      fail("workload: PERF_CYCLES exceeds the cycles from START_JOB to the last result");
  endtask

  // the j-th jobs of all slices run together, paced by the slices or by the result port
  function automatic int stated_cycles();
    int total;
    int job_index [SLICES];
    int blocks;
    int row_count;
    int slice_jobs;
    int busy_slices;
    total = 0;
    for (int s = 0; s < SLICES; s++)
      job_index[s] = 0;
    busy_slices = 1;
    while (busy_slices > 0) begin
      blocks = 0;
      row_count = 0;
      busy_slices = 0;
      for (int s = 0; s < SLICES; s++) begin
        slice_jobs = 0;
        for (int j = 0; j < u_loads.jobs_started; j++) begin
          if (u_loads.job_slice[j] == s) begin
            if (slice_jobs == job_index[s]) begin
              if (u_loads.job_count[j] > blocks)
                blocks = u_loads.job_count[j];
              row_count += u_loads.row_ends(s, u_loads.job_first[j], u_loads.job_count[j]);
              busy_slices++;
            end
            slice_jobs++;
          end
        end
        job_index[s]++;
      end
      if (busy_slices > 0)
        total += ((blocks * 4 + rows - 1) / rows > row_count) ? (blocks * 4 + rows - 1) / rows : row_count;
    end
    return total;
  endfunction

  task automatic test_short_rows();
    int perf_rows;
    int perf_cycles;
    int port_cycles;
    int expected_cycles;
    real slots;
    real stated;
    run_measured("short_rows", 1'b0, perf_rows, perf_cycles);
    port_cycles = u_results.last_edge - u_results.first_edge + 1;
    expected_cycles = stated_cycles();
    slots = 4.0 * perf_rows / perf_cycles;
    stated = 4.0 * perf_rows / expected_cycles;
    $display("short_rows: %0d results in %0d cycles at the port, stated rate %.2f over %0d cycles",
             u_results.total_received, port_cycles, stated, expected_cycles);
    $display("FIGURE short_rows_mult_slots_per_cycle %.2f", slots);
    if (slots < 0.97 * stated)
      fail($sformatf("short_rows: %.2f multiply slots per cycle, stated rate %.2f", slots, stated));
    if (port_cycles > expected_cycles + 16)
      fail($sformatf("short_rows: %0d results took %0d cycles at the port, %0d expected",
                     u_results.total_received, port_cycles, expected_cycles));
    stalled_jobs("short_rows");
  endtask

  // the case's jobs again with m_axis stalled, so that the job records stay set while STATUS and the holds are checked
  task automatic stalled_jobs(input string name);
    int job_packet;
    int taken;
    int first_rows;
    int extra_first;
    int extra_count;
    logic [255:0] first_job;
    logic [255:0] second_job;
    logic [63:0] word;
    job_packet = first_job_packet();
    if (job_packet + 2 != u_source.packets)
      fail($sformatf("case %s: stalled jobs need two START_JOB packets at the end", name));
    first_job = u_source.beat[u_source.packet_first[job_packet]][255:0];
    second_job = u_source.beat[u_source.packet_first[job_packet + 1]][255:0];
    extra_first = int'(second_job[31:24]);
    extra_count = int'(second_job[40:32]);
    word = u_loads.descriptor[7][200];
    u_loads.clear_counts();
    u_results.restart();
    first_rows = u_loads.row_ends(0, int'(first_job[31:24]), int'(first_job[40:32]));
    u_results.ready_percent = 0;
    wait_cycles(4);

    // the first job fills every result path and stays running
    u_source.beats = 0;
    u_source.put(0, first_job, 1'b1);
    u_source.play_all();
    wait_cycles(400);
    status_settled({14'd0, 1'b0, 1'b1, 8'h00, first_job[15:8]}, "first job with m_axis stalled");

    // an x write to the buffer that no job reads goes at once, and a second job becomes pending
    u_source.beats = 0;
    u_source.put(0, header(WRITE_X, first_job[15:8], ~first_job[16], 17, 2), 1'b0);
    u_source.put(1, 256'hC0DE_0001, 1'b0);
    u_source.put(2, 256'hC0DE_0002, 1'b1);
    u_source.put(3, second_job, 1'b1);
    u_source.play_all();
    status_settled({14'd0, 1'b0, 1'b1, second_job[15:8], first_job[15:8]}, "second job with m_axis stalled");

    // a third job on slice 0 waits for the pending slot, and the descriptor write behind it waits too
    u_source.beats = 0;
    u_source.put(0, header(START_JOB, 8'h01, second_job[16], extra_first, extra_count), 1'b1);
    u_source.put(1, header(WRITE_DESC, 8'h80, 1'b0, 200, 1), 1'b0);
    u_source.put(2, {192'd0, word}, 1'b1);
    taken = u_source.accepted;
    fork
      u_source.play_all();
    join_none
    wait_cycles(300);
    if (u_source.accepted != taken + 1)
      fail($sformatf("%0d beats taken behind a START_JOB to a slice with a pending job",
                     u_source.accepted - taken - 1));
    status_settled({14'd0, 1'b0, 1'b1, second_job[15:8], first_job[15:8]}, "third job held");

    // slice 0 owes the second job's rows twice
    for (int i = 0; i < u_results.expected_count[0] - first_rows; i++)
      u_results.expected[0][u_results.expected_count[0] + i] = u_results.expected[0][first_rows + i];
    u_results.expected_count[0] += u_results.expected_count[0] - first_rows;
    u_results.limit[0] = u_results.expected_count[0];
    u_results.ready_percent = 100;
    wait_results(name, 40000);
    for (int i = 0; i < 2000 && u_source.accepted < taken + 3; i++)
      step();
    if (u_source.accepted < taken + 3)
      fail("descriptor write held behind the third job never taken");
    check_owed(name);
    check_idle(name, 3'd0);
    $display("%s: jobs held and released with m_axis stalled, %0d results checked", name, u_results.total_received);
  endtask

  task automatic test_back_to_back();
    int perf_rows;
    int perf_cycles;
    int blocks_max;
    int allowed_max;
    int blocks;
    int allowed;
    int gap;
    run_measured("back_to_back", 1'b0, perf_rows, perf_cycles);
    blocks_max = 0;
    allowed_max = 0;
    for (int s = 0; s < SLICES; s++) begin
      blocks = (u_loads.blocks_started[s] * 4 + rows - 1) / rows;
      allowed = blocks;
      for (int j = 0; j < u_loads.jobs_started; j++) begin
        if (u_loads.job_slice[j] == s && first_block_lines(j) == 2)
          allowed++;
      end
      if (blocks > blocks_max)
        blocks_max = blocks;
      if (allowed > allowed_max)
        allowed_max = allowed;
    end
    gap = perf_cycles - blocks_max;
    $display("back_to_back: PERF_CYCLES %0d, %0d cycles of blocks on the longest slice", perf_cycles,
             blocks_max);
    $display("back_to_back: %0d cycles allowed for jobs whose first block needs two lines",
             allowed_max - blocks_max);
    $display("FIGURE back_to_back_gap_cycles %0d", gap);
    if (perf_cycles > allowed_max)
      fail($sformatf("back_to_back: %0d cycles lost between back-to-back jobs", perf_cycles - allowed_max));
  endtask


  // one packet at a time, with ERROR read and cleared after each that sets a bit
  task automatic run_case_by_packet(input string name);
    int error_expected;
    int next;
    logic [2:0] seen;
    logic [2:0] flags;
    logic [31:0] value;
    error_expected = meta_error(name);
    load_case(name);
    u_loads.clear_counts();
    seen = '0;
    for (int p = 0; p < u_source.packets; p++) begin
      u_source.play(u_source.packet_first[p], u_source.packet_first[p + 1], 1'b0, next);
      wait_cycles(4);
      flags = u_loads.error_flags;
      if (flags != 3'd0) begin
        read_settled(REG_ERROR, {29'd0, flags}, $sformatf("ERROR after packet %0d", p));
        seen |= flags;

        // a write of 0 changes nothing, and one with the bits set clears them
        u_apb.write_ok(REG_ERROR, 32'h0);
        u_apb.read_ok(REG_ERROR, value);
        if (value !== {29'd0, flags})
          fail($sformatf("ERROR reads 0x%08h after a write of 0, expected 0x%08h", value, flags));
        u_loads.error_flags = '0;
        u_apb.write_ok(REG_ERROR, {29'd0, flags});
        read_settled(REG_ERROR, 32'h0, $sformatf("ERROR cleared after packet %0d", p));
      end
    end
    if (seen != error_expected[2:0])
      fail($sformatf("case %s: the stream holds errors 0x%0h, meta.txt says 0x%0h", name, seen, error_expected));
    wait_results(name, 40000);
    check_owed(name);
    check_idle(name, 3'd0);
    $display("case %s: %0d results checked, ERROR checked after each of %0d packets", name,
             u_results.total_received, u_source.packets);
  endtask

  logic [11:0] unmapped_addresses [3] = '{12'h02C, 12'h400, 12'hFFC};
  logic [11:0] read_only_addresses [8] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_BIST_STATUS,
                                           REG_BIST_FAIL0, REG_BIST_FAIL1, REG_PERF_ROWS, REG_PERF_CYCLES};

  task automatic test_malformed();
    logic [31:0] value;
    logic [31:0] snapshot;
    logic [11:0] address;
    bit error;
    bit cycles_nonzero;
    run_case_by_packet("malformed");

    // counts since reset
    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
    u_apb.read_ok(REG_PERF_ROWS, snapshot);
    if (snapshot !== 4 * total_blocks())
      fail($sformatf("PERF_ROWS reads %0d, the jobs hold %0d block rows", snapshot, 4 * total_blocks()));

    // responses, and no effect of a write that misses the map
    foreach (unmapped_addresses[i]) begin
      u_apb.read(unmapped_addresses[i], value, error);
      u_apb.write(unmapped_addresses[i], 32'hFFFF_FFFF, error);
    end
    foreach (read_only_addresses[i])
      u_apb.write(read_only_addresses[i], 32'hFFFF_FFFF, error);
    for (int r = 0; r <= int'(REG_PERF_CYCLES[11:2]); r++) begin
      for (int b = 0; b < 12; b++) begin
        address = 12'(4 * r) ^ (12'd1 << b);
        u_apb.read(address, value, error);
        if (!u_apb.mapped(address) || u_apb.read_only(address))
          u_apb.write(address, 32'hFFFF_FFFF, error);
      end
    end
    u_apb.read_ok(REG_PERF_ROWS, value);
    if (value !== snapshot)
      fail($sformatf("PERF_ROWS reads %0d after writes outside the map, %0d before", value, snapshot));
    u_apb.read_ok(REG_BIST_STATUS, value);
    if (value !== {30'd0, BIST_IDLE})
      fail($sformatf("BIST_STATUS reads 0x%08h after writes outside the map", value));
    read_settled(REG_ERROR, 32'h0, "ERROR after writes outside the map");

    // a write with both bits set only clears, and the clear zeroes the snapshot too
    u_apb.write_ok(REG_PERF_CTRL, 32'h3);
    read_perf(value, cycles_nonzero);
    if (value !== 32'd0 || cycles_nonzero)
      fail($sformatf("PERF_ROWS reads %0d or PERF_CYCLES not 0 after a clear", value));
    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
    read_perf(value, cycles_nonzero);
    if (value !== 32'd0 || cycles_nonzero)
      fail($sformatf("PERF_ROWS reads %0d or PERF_CYCLES not 0 after a clear and a snapshot", value));
  endtask

  // a status bit crosses from clk, so give it a few pclk cycles
  task automatic read_settled(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      u_apb.read_ok(address, value);
      if (value === expected)
        return;
    end
    fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // BIST start, busy and done, timed in clk cycles
  task automatic bist_run(input bit idle_engine, output int cycles);
    logic [31:0] value;
    bit error;
    bit probed;
    int start_cycle;
    bist_window = 1'b1;
    u_apb.write_ok(REG_BIST_CTRL, 32'h1);
    start_cycle = cycle;
    bist_accept_cycle = cycle;
    u_apb.read_ok(REG_BIST_STATUS, value);
    if (value[1:0] !== BIST_BUSY)
      fail($sformatf("BIST_STATUS reads 0x%08h after the start was accepted, expected busy", value));
    probed = 1'b0;
    if (idle_engine) begin
      status_settled(32'h0003_0000, "BIST on an idle engine");
      u_apb.write(REG_BIST_CTRL, 32'h1, error);
      if (!error || u_apb.last_waits != 0)
        fail($sformatf("BIST_CTRL write while BIST is busy gave pslverr %0d after %0d wait states", error,
                       u_apb.last_waits));

      // an x write offered now gets its header taken, and its data beat waits for the end of the test
      u_source.beats = 0;
      u_source.put(0, header(WRITE_X, 8'h80, 1'b1, 5, 1), 1'b0);
      u_source.put(1, 256'h1234_5678_9ABC_DEF0, 1'b1);
      hold_from_edge = start_cycle;
      accepts_after_hold = 0;
      fork
        begin
          u_source.play_all();
          probed = 1'b1;
        end
      join_none
    end
    value = {30'd0, BIST_BUSY};
    while (value[1:0] === BIST_BUSY) begin
      u_apb.read_ok(REG_BIST_STATUS, value);
      if (cycle - start_cycle > 4 * BIST_CYCLES_MAX)
        fail("BIST still busy long past its bound");
    end
    cycles = cycle - start_cycle;
    if (value[1:0] !== BIST_DONE)
      fail($sformatf("BIST_STATUS reads 0x%08h after busy, expected done", value));
    if (cycles > BIST_CYCLES_MAX)
      fail($sformatf("BIST took %0d clk cycles, bound %0d", cycles, BIST_CYCLES_MAX));
    if (cycles < BIST_OPERATIONS)
      fail($sformatf("BIST done after %0d clk cycles, fewer than its %0d operations", cycles,
                     BIST_OPERATIONS));
    if (idle_engine) begin
      for (int i = 0; i < 200 && !probed; i++)
        step();
      if (!probed)
        fail("x write offered during BIST not taken after the test ended");
      wait_cycles(8);
      hold_from_edge = -1;
    end
    bist_window = 1'b0;
  endtask

  task automatic check_bist_flags(input logic [39:0] expected);
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    u_apb.read_ok(REG_BIST_STATUS, status);
    u_apb.read_ok(REG_BIST_FAIL0, fail0);
    u_apb.read_ok(REG_BIST_FAIL1, fail1);
    if (status !== {23'd0, expected != 40'd0, 6'd0, BIST_DONE})
      fail($sformatf("BIST_STATUS reads 0x%08h, expected done with any-failed %0d", status, expected != 40'd0));
    if (fail0 !== expected[31:0] || fail1 !== {24'd0, expected[39:32]})
      fail($sformatf("BIST_FAIL1/0 read 0x%02h_%08h, expected 0x%02h_%08h", fail1[7:0], fail0,
                     expected[39:32], expected[31:0]));
  endtask

  task automatic test_bist();
    string fault_text;
    logic [39:0] expected;
    logic [31:0] value;
    bit error;
    bit written;
    int cycles;
    int taken;
    int fault_slice;
    int fault_macro;
    expected = '0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      fault_slice = path_slice(fault_text);
      fault_macro = path_macro(fault_text);
      if (fault_slice < 0 || fault_macro < 0)
        fail($sformatf("+sram_fault=%s names no slice and macro", fault_text));
      expected[MACROS * fault_slice + fault_macro] = 1'b1;
      $display("bist: fault in slice %0d %s, flag %0d expected", fault_slice, macro_name(fault_macro),
               MACROS * fault_slice + fault_macro);
    end

    // a write of 0 starts nothing
    u_apb.write_ok(REG_BIST_CTRL, 32'h0);
    wait_cycles(20);
    u_apb.read_ok(REG_BIST_STATUS, value);
    if (value[1:0] !== BIST_IDLE)
      fail($sformatf("BIST_STATUS reads 0x%08h after a write of 0 to BIST_CTRL", value));

    // idle engine, with a second start refused while busy
    bist_run(1'b1, cycles);
    $display("bist: done %0d clk cycles after the start was accepted", cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    check_bist_flags(expected);

    // a start during a write packet waits for its last word to land
    u_source.beats = 0;
    u_source.put(0, header(WRITE_DESC, 8'h81, 1'b0, 0, 200), 1'b0);
    for (int i = 0; i < 200; i++)
      u_source.put(1 + i, {192'd0, {8{8'(i)}}}, i == 199);
    taken = u_source.accepted;
    branches_done = 0;
    fork
      begin
        u_source.play_all();
        branches_done++;
      end
      begin
        while (u_source.accepted < taken + 8)
          step();
        bist_run(1'b0, cycles);
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    if (bist_accept_cycle >= u_loads.last_accept_edge)
      fail("bist: the start was accepted only after the write packet had ended");
    if (cycle - u_loads.last_accept_edge < BIST_OPERATIONS)
      fail($sformatf("BIST done %0d cycles after the last beat of a packet that was streaming at its start",
                     cycle - u_loads.last_accept_edge));
    check_bist_flags(expected);

    // rst_n during BIST aborts it
    bist_window = 1'b1;
    u_apb.write_ok(REG_BIST_CTRL, 32'h1);
    wait_cycles(200);
    assert_rst_n();
    wait_cycles(3);
    release_rst_n();
    wait_clk_domain_ready();
    read_settled(REG_BIST_STATUS, {30'd0, BIST_ABORTED}, "BIST_STATUS after rst_n during BIST");
    wait_cycles(2700);
    u_apb.read_ok(REG_BIST_STATUS, value);
    if (value !== {30'd0, BIST_ABORTED})
      fail($sformatf("BIST_STATUS reads 0x%08h long after the abort", value));
    u_apb.read_ok(REG_BIST_FAIL0, value);
    if (value !== 32'd0)
      fail($sformatf("BIST_FAIL0 reads 0x%08h after an aborted run", value));
    u_apb.read_ok(REG_BIST_FAIL1, value);
    if (value !== 32'd0)
      fail($sformatf("BIST_FAIL1 reads 0x%08h after an aborted run", value));

    // a start written while rst_n is low completes only after the release
    assert_rst_n();
    written = 1'b0;
    error = 1'b0;
    branches_done = 0;
    fork
      begin
        u_apb.write(REG_BIST_CTRL, 32'h1, error);
        written = 1'b1;
        branches_done++;
      end
      begin
        wait_cycles(150);
        if (written)
          fail("BIST_CTRL write completed while rst_n was low");
        release_rst_n();
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    if (error)
      fail("BIST_CTRL write held over a clk reset ended with pslverr");
    value = '0;
    while (value[1:0] !== BIST_DONE) begin
      u_apb.read_ok(REG_BIST_STATUS, value);
      if (value[1:0] === BIST_ABORTED)
        fail("BIST started over a clk reset reads aborted");
      if (cycle > WATCHDOG_CYCLES / 2)
        fail($sformatf("BIST_STATUS stays 0x%08h after a start held over reset", value));
    end
    bist_window = 1'b0;
    check_bist_flags(expected);
  endtask

  // a running job and x words streaming when BIST starts
  task automatic test_bist_traffic();
    string name;
    int next;
    int replay_next;
    int boundary_edge;
    int cycles;
    bit triggered;
    bit replayed;
    bit bist_finished;
    logic [31:0] value;
    logic [31:0] status;
    name = "xbuf_hazard";
    bist_finished = 1'b0;
    load_case(name);
    u_loads.clear_counts();
    triggered = 1'b0;
    next = 0;
    branches_done = 0;
    fork
      begin
        u_source.play(0, u_source.beats, 1'b0, next);
        branches_done++;
      end
      begin
        while (!triggered && next == 0) begin
          step();
          if (u_loads.in_write_x_data() && u_loads.owed_total > u_results.total_received)
            triggered = 1'b1;
        end
        if (triggered) begin
          u_source.stop_at_boundary = 1'b1;
          fork
            begin
              bist_run(1'b0, cycles);
              bist_finished = 1'b1;
            end
          join_none
        end
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    if (!triggered)
      fail("bist_traffic: no x write while a job ran");
    boundary_edge = u_loads.last_accept_edge;
    if (bist_accept_cycle < 0 || bist_accept_cycle - 1 > boundary_edge)
      fail("bist_traffic: BIST start was accepted only after the x packet ended");

    // the replay's first beat waits at the boundary through BIST
    for (int s = 0; s < SLICES; s++)
      u_results.limit[s] = u_loads.owed[s];
    $display("bist_traffic: stream stopped after beat %0d with %0d rows owed by jobs", next,
             u_loads.owed_total);
    value = '0;
    hold_from_edge = boundary_edge;
    accepts_after_hold = 0;
    first_accept_after_hold = -1;
    u_source.present(0);
    replayed = 1'b0;
    for (int i = 0; i < 8 && value[17] !== 1'b1; i++)
      read_status(value);
    if (value[17] !== 1'b1) begin
      u_apb.read_ok(REG_BIST_STATUS, status);
      fail($sformatf("bist_traffic: STATUS reads 0x%08h at cycle %0d, %0d cycles after the packet boundary, stream not held (BIST_STATUS 0x%08h, %0d beats taken since)",
                     value, cycle, cycle - boundary_edge, status, accepts_after_hold));
    end
    fork
      begin
        u_source.play(0, u_source.beats, 1'b1, replay_next);
        replayed = 1'b1;
      end
    join_none
    while (!bist_finished)
      step();
    check_bist_flags('0);
    wait_results(name, 1000);
    u_results.restart();
    u_loads.clear_counts();
    while (!replayed)
      step();
    hold_from_edge = -1;
    $display("bist_traffic: stream held %0d cycles at the packet boundary for BIST",
             first_accept_after_hold - boundary_edge);
    wait_results(name, 40000);
    check_owed(name);
    check_idle(name, 3'd0);
  endtask

  // rst_n in mid-traffic while a START_JOB waits with tvalid high and results flow
  task automatic reset_in_traffic(input string name, input int hold_cycles);
    int next;
    bit triggered;
    bit played;
    logic [31:0] value;
    triggered = 1'b0;
    next = 0;
    u_loads.clear_counts();
    u_results.restart();
    played = 1'b0;
    branches_done = 0;
    fork
      // a second pass keeps tvalid high behind a packet that waits in the input register
      begin
        u_source.play(0, u_source.beats, 1'b0, next);
        if (!triggered)
          u_source.play(0, u_source.beats, 1'b0, next);
        played = 1'b1;
        branches_done++;
      end
      begin
        while (!triggered && !played) begin
          step();
          if (u_results.total_received > 0 && s_axis_tvalid && s_axis_tready === 1'b0)
            triggered = 1'b1;
        end
        if (triggered) begin
          #(period_ns * 0.2);
          rst_n = 1'b0;
          u_source.stop_now = 1'b1;
        end
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    if (!triggered)
      fail($sformatf("case %s: no point with results flowing and the stream held", name));
    $display("reset_clk: rst_n asserted with beat %0d waiting and %0d results received", next,
             u_results.total_received);
    u_results.restart();
    wait_cycles(hold_cycles / 2);
    read_status(value);
    if (value[16] !== 1'b0)
      fail($sformatf("STATUS reads 0x%08h while rst_n is low", value));
    u_apb.read_ok(REG_ERROR, value);
    if (value !== 32'd0)
      fail($sformatf("ERROR reads 0x%08h while rst_n is low", value));
    wait_cycles(hold_cycles / 2);
    u_source.stop_now = 1'b0;
  endtask

  task automatic test_reset_clk();
    string name;
    int next;
    int job_packet;
    logic [31:0] snapshot;
    logic [31:0] snapshot_cycles;
    logic [31:0] value;
    name = "back_to_back";
    load_case(name);
    job_packet = first_job_packet();

    // reset in traffic, then the whole case from the first cycle after the release
    reset_in_traffic(name, 40);
    u_source.present(0);
    release_rst_n();
    u_loads.clear_counts();
    u_source.play(0, u_source.beats, 1'b1, next);
    check_first_accept();
    wait_results(name, 40000);
    check_owed(name);
    check_idle(name, 3'd0);
    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
    u_apb.read_ok(REG_PERF_ROWS, snapshot);
    u_apb.read_ok(REG_PERF_CYCLES, snapshot_cycles);
    if (snapshot !== 4 * total_blocks())
      fail($sformatf("PERF_ROWS reads %0d after rst_n, the jobs since hold %0d block rows", snapshot,
                     4 * total_blocks()));
    if (snapshot_cycles === 32'd0)
      fail("PERF_CYCLES reads 0 in a snapshot taken after jobs ran");

    // reset in traffic again, then only the jobs, which find the words kept in the SRAMs
    reset_in_traffic(name, 60);
    u_source.present(u_source.packet_first[job_packet]);
    release_rst_n();
    u_loads.clear_counts();
    for (int p = job_packet; p < u_source.packets; p++) begin
      if (u_source.packet_opcode(p) == START_JOB)
        u_source.play(u_source.packet_first[p], u_source.packet_first[p + 1], p == job_packet, next);
    end
    check_first_accept();
    wait_results(name, 40000);
    check_owed(name);
    check_idle(name, 3'd0);

    // rst_n clears the counters but keeps the last snapshot
    u_apb.read_ok(REG_PERF_ROWS, value);
    if (value !== snapshot)
      fail($sformatf("PERF_ROWS reads %0d after rst_n, the snapshot before it was %0d", value, snapshot));
    u_apb.read_ok(REG_PERF_CYCLES, value);
    if (value !== snapshot_cycles)
      fail($sformatf("PERF_CYCLES reads %0d after rst_n and jobs, the snapshot before them was %0d", value,
                     snapshot_cycles));
    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
    u_apb.read_ok(REG_PERF_ROWS, value);
    if (value !== 4 * total_blocks())
      fail($sformatf("PERF_ROWS reads %0d, the jobs since rst_n hold %0d block rows", value, 4 * total_blocks()));
    $display("reset_clk: jobs alone after reset returned all %0d results", u_results.total_received);
  endtask

  task automatic check_first_accept();
    $display("reset_clk: first beat after the release accepted at clk edge %0d", first_accept_after_reset);
    if (first_accept_after_reset != 5)
      fail($sformatf("first beat after rst_n release accepted at clk edge %0d, expected edge 5",
                     first_accept_after_reset));
  endtask

  task automatic test_reset_pclk();
    string name;
    logic [31:0] value;
    bit error;
    int completed_edge;
    int cycles;
    int first_start;
    name = "xbuf_hazard";
    load_case(name);
    u_loads.clear_counts();
    branches_done = 0;
    fork
      begin
        u_source.play_all();
        branches_done++;
      end
      begin
        while (u_results.total_received < 2)
          step();

        // presetn during an access phase, with the access held through reset
        fork
          u_apb.read(REG_STATUS, value, error);
          begin
            pstep();
            pstep();
            #(PCLK_PERIOD_NS * 0.3);
            presetn = 1'b0;
          end
        join_none
        repeat (8)
          pstep();
        if (!u_apb.busy)
          fail("APB access ended while presetn was low");
        u_apb.abandon = 1'b1;
        while (u_apb.busy)
          pstep();
        u_apb.abandon = 1'b0;

        // the first pclk edge after the release samples a setup phase
        @(posedge pclk);
        #(PCLK_PERIOD_NS * 0.3);
        presetn = 1'b1;
        u_apb.read_now(REG_ID, value, error);
        completed_edge = u_apb.edges_since_reset;
        $display("reset_pclk: first access after the release completed at pclk edge %0d", completed_edge);
        if (error || value !== ID_VALUE)
          fail($sformatf("first APB read after presetn release returned 0x%08h, pslverr %0d", value, error));
        if (u_apb.last_waits > 2)
          fail($sformatf("first APB access after presetn release took %0d wait states", u_apb.last_waits));
        u_apb.read_ok(REG_BIST_STATUS, value);
        if (value !== 32'd0)
          fail($sformatf("BIST_STATUS reads 0x%08h after presetn", value));
        u_apb.read_ok(REG_BIST_FAIL0, value);
        if (value !== 32'd0)
          fail($sformatf("BIST_FAIL0 reads 0x%08h after presetn", value));
        wait_clk_domain_ready();
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    wait_results(name, 40000);
    check_owed(name);
    check_idle(name, 3'd0);

    // BIST runs on through presetn and holds the stream, but is not reported
    bist_window = 1'b1;
    u_apb.write_ok(REG_BIST_CTRL, 32'h1);
    first_start = cycle;
    wait_cycles(100);
    pstep();
    #(PCLK_PERIOD_NS * 0.3);
    presetn = 1'b0;
    repeat (4)
      pstep();
    #(PCLK_PERIOD_NS * 0.3);
    presetn = 1'b1;
    repeat (4)
      pstep();
    read_status(value);
    if (value[17] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h after presetn during BIST, stream not shown held", value));
    u_apb.read_ok(REG_BIST_STATUS, value);
    if (value !== 32'd0)
      fail($sformatf("BIST_STATUS reads 0x%08h after presetn during BIST, expected idle", value));

    // a start written now waits for that run, then makes a whole run of its own
    bist_run(1'b0, cycles);
    if (cycle - first_start < 2 * BIST_OPERATIONS)
      fail($sformatf("BIST started during an unreported run reads done %0d cycles after the first start",
                     cycle - first_start));
    check_bist_flags('0);

    // a case that reloads what it uses
    run_case("window_reload");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    u_source.random_state = seed * 32'h9E3779B1 + 7;
    u_results.random_state = seed * 32'h85EBCA77 + 3;
    $display("test %s, seed %0d", test_name, seed);
    start_up();

    case (test_name)
      "workload": test_workload();
      "short_rows": test_short_rows();
      "back_to_back": test_back_to_back();
      "numerics": begin
        u_results.ready_percent = 50;
        u_source.gap_percent = 20;
        fork
          poll_registers();
        join_none
        run_case("numerics");
        polling = 1'b0;
      end
      "hazards": begin
        u_results.ready_percent = 80;
        run_case("xbuf_hazard");
        pulse_rst_n();
        run_case("load_after_start");
        pulse_rst_n();
        run_case("window_reload");
        pulse_rst_n();
        lone_rows();
      end
      "malformed": begin
        u_results.ready_percent = 70;
        u_source.gap_percent = 10;
        test_malformed();
      end
      "random": begin
        u_results.ready_percent = 40 + int'(draw() % 55);
        u_source.gap_percent = 5 + int'(draw() % 30);
        $display("random: m_axis_tready %0d%% of cycles, extra gaps before %0d%% of beats",
                 u_results.ready_percent, u_source.gap_percent);
        fork
          poll_registers();
        join_none
        run_case("random");
        polling = 1'b0;
        if (u_loads.untested_macros() != "")
          fail($sformatf("random: no load word checked at its edge in%s", u_loads.untested_macros()));
        $display("random: load words checked at the fourth edge in all %0d macros of the %0d slices", MACROS,
                 SLICES);
      end
      "reset_clk": test_reset_clk();
      "reset_pclk": test_reset_pclk();
      "bist": test_bist();
      "bist_traffic": test_bist_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s passed at cycle %0d, s_axis_tready checked in %0d cycles", test_name, cycle,
             u_loads.ready_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
