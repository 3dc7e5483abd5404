diff -ruN a/tb/spmv_tb.sv b/tb/spmv_tb.sv
--- a/tb/spmv_tb.sv
+++ b/tb/spmv_tb.sv
@@ -227,6 +227,17 @@
       u_loads.note_result(int'(m_axis_tid));
   end
 
+  // result stalls as sampled at each clk edge, counted from where a test sets stall_edges to 0
+  int stall_edges = 0;
+  int last_stall_edge = -1;
+
+  always @(posedge clk) begin
+    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0) begin
+      stall_edges <= stall_edges + 1;
+      last_stall_edge <= cycle;
+    end
+  end
+
   // last cycles in which STATUS bits could still be set, so that reads can allow for the synchronizers
   localparam int STATUS_SETTLE = 40;
   int running_until [SLICES];
@@ -377,14 +388,29 @@
       fail($sformatf("ERROR reads 0x%08h after reset", value));
     read_perf(value, error);
     if (value !== 32'd0 || error)
-      fail("PERF_ROWS or PERF_CYCLES not 0 after reset");
+      fail("PERF_ROWS, PERF_CYCLES or PERF_STALLS not 0 after reset");
   endtask
 
-  task automatic read_perf(output logic [31:0] perf_rows, output bit cycles_nonzero);
+  task automatic read_perf(output logic [31:0] perf_rows, output bit counts_nonzero);
     logic [31:0] perf_cycles;
+    logic [31:0] perf_stalls;
+    read_counts(perf_rows, perf_cycles, perf_stalls);
+    counts_nonzero = perf_cycles != 32'd0 || perf_stalls != 32'd0;
+  endtask
+
+  task automatic read_counts(output logic [31:0] perf_rows, output logic [31:0] perf_cycles,
+                             output logic [31:0] perf_stalls);
     u_apb.read_ok(REG_PERF_ROWS, perf_rows);
     u_apb.read_ok(REG_PERF_CYCLES, perf_cycles);
-    cycles_nonzero = perf_cycles != 32'd0;
+    u_apb.read_ok(REG_PERF_STALLS, perf_stalls);
+    if (perf_stalls > perf_cycles)
+      fail($sformatf("PERF_STALLS reads %0d, above PERF_CYCLES %0d", perf_stalls, perf_cycles));
+  endtask
+
+  task automatic snapshot_counts(output logic [31:0] perf_rows, output logic [31:0] perf_cycles,
+                                 output logic [31:0] perf_stalls);
+    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
+    read_counts(perf_rows, perf_cycles, perf_stalls);
   endtask
 
   // a short rst_n pulse between cases, so every case starts from reset
@@ -419,6 +445,9 @@
       u_apb.read_ok(REG_PERF_CYCLES, value);
       if (value !== 32'd0)
         fail($sformatf("PERF_CYCLES reads %0d with no snapshot taken", value));
+      u_apb.read_ok(REG_PERF_STALLS, value);
+      if (value !== 32'd0)
+        fail($sformatf("PERF_STALLS reads %0d with no snapshot taken", value));
       u_apb.read_ok(REG_CONFIG, value);
       u_apb.read_ok(REG_BIST_CTRL, value);
     end
@@ -585,17 +614,20 @@
   task automatic check_full_rate_snapshot(input string name);
     logic [31:0] perf_rows;
     logic [31:0] perf_cycles;
+    logic [31:0] perf_stalls;
     int per_cycle;
     per_cycle = 0;
     for (int s = 0; s < SLICES; s++)
       per_cycle += (u_loads.blocks_started[s] > 0) ? rows : 0;
-    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
-    u_apb.read_ok(REG_PERF_ROWS, perf_rows);
-    u_apb.read_ok(REG_PERF_CYCLES, perf_cycles);
-    $display("%s: snapshot during the jobs, PERF_ROWS %0d, PERF_CYCLES %0d", name, perf_rows, perf_cycles);
+    snapshot_counts(perf_rows, perf_cycles, perf_stalls);
+    $display("%s: snapshot during the jobs, PERF_ROWS %0d, PERF_CYCLES %0d, PERF_STALLS %0d", name, perf_rows,
+             perf_cycles, perf_stalls);
     if (int'(perf_rows) > per_cycle * int'(perf_cycles) || int'(perf_rows) < per_cycle * (int'(perf_cycles) - 4))
       fail($sformatf("case %s: snapshot during the jobs holds %0d block rows in %0d cycles, at %0d a cycle", name,
                      perf_rows, perf_cycles, per_cycle));
+    if (perf_stalls !== 32'd0 || stall_edges != 0)
+      fail($sformatf("case %s: snapshot during the jobs holds %0d stall cycles, %0d stall edges seen at m_axis",
+                     name, perf_stalls, stall_edges));
   endtask
 
   // loads, PERF clear, then the jobs, measured by a PERF snapshot
@@ -605,16 +637,18 @@
     int job_packet;
     int least_cycles;
     logic [31:0] value;
-    bit cycles_nonzero;
+    logic [31:0] perf_stalls;
+    bit counts_nonzero;
     load_case(name);
     u_loads.clear_counts();
     job_packet = first_job_packet();
     u_source.play(0, u_source.packet_first[job_packet], 1'b0, next);
     wait_cycles(8);
     u_apb.write_ok(REG_PERF_CTRL, 32'h2);
-    read_perf(value, cycles_nonzero);
-    if (value !== 32'd0 || cycles_nonzero)
-      fail($sformatf("case %s: PERF_ROWS %0d or PERF_CYCLES not 0 after a clear", name, value));
+    stall_edges = 0;
+    read_perf(value, counts_nonzero);
+    if (value !== 32'd0 || counts_nonzero)
+      fail($sformatf("case %s: PERF_ROWS %0d, or PERF_CYCLES or PERF_STALLS, not 0 after a clear", name, value));
     u_source.play(u_source.packet_first[job_packet], u_source.beats, 1'b0, next);
     if (snapshot_mid_run) begin
       wait_cycles(200);
@@ -628,6 +662,10 @@
     perf_rows = int'(value);
     u_apb.read_ok(REG_PERF_CYCLES, value);
     perf_cycles = int'(value);
+    u_apb.read_ok(REG_PERF_STALLS, perf_stalls);
+    if (perf_stalls !== 32'd0 || stall_edges != 0)
+      fail($sformatf("case %s: PERF_STALLS reads %0d, %0d stall edges seen at m_axis", name, perf_stalls,
+                     stall_edges));
     if (perf_rows != 4 * total_blocks())
       fail($sformatf("case %s: PERF_ROWS reads %0d, the jobs hold %0d block rows", name, perf_rows,
                      4 * total_blocks()));
@@ -653,6 +691,10 @@
     if (value !== perf_cycles)
       fail($sformatf("case %s: PERF_CYCLES reads %0d on a second snapshot, %0d on the first", name, value,
                      perf_cycles));
+    u_apb.read_ok(REG_PERF_STALLS, value);
+    if (value !== perf_stalls)
+      fail($sformatf("case %s: PERF_STALLS reads %0d on a second snapshot, %0d on the first", name, value,
+                     perf_stalls));
     check_idle(name, meta_error(name));
   endtask
 
@@ -859,6 +901,191 @@
     $display("FIGURE back_to_back_gap_cycles %0d", gap);
     if (perf_cycles > allowed_max)
       fail($sformatf("back_to_back: %0d cycles lost between back-to-back jobs", perf_cycles - allowed_max));
+
+    stalls_in_window();
+    stalls_counted("back_to_back");
+  endtask
+
+  // one-row jobs for the stall counts, on slices that the case leaves idle. Descriptor ROW_JOB_FIRST + i holds
+  // 1.0 at value offset i in row 0 and column 0 of column block ROW_JOB_COLUMN, where x is 2.0, and only the
+  // last descriptor ends the row, so a job of its last n descriptors returns 2n in row 0.
+  localparam int ROW_JOB_FIRST = 64;
+  localparam int ROW_JOB_BLOCKS = 64;
+  localparam int ROW_JOB_COLUMN = 33;
+
+  task automatic load_row_jobs(input logic [7:0] mask);
+    logic [63:0] word;
+    int next;
+    u_source.beats = 0;
+    u_source.put(0, header(WRITE_DESC, mask, 1'b0, ROW_JOB_FIRST, ROW_JOB_BLOCKS), 1'b0);
+    for (int i = 0; i < ROW_JOB_BLOCKS; i++) begin
+      word = '0;
+      word[15:0] = 16'h0001;
+      word[23:16] = 8'(ROW_JOB_COLUMN);
+      word[35:24] = 12'(i);
+      word[36] = i == ROW_JOB_BLOCKS - 1;
+      u_source.put(1 + i, {192'd0, word}, i == ROW_JOB_BLOCKS - 1);
+    end
+    next = u_source.beats;
+    u_source.put(next, header(WRITE_VALUE, mask, 1'b0, 0, ROW_JOB_BLOCKS / 16), 1'b0);
+    for (int i = 0; i < ROW_JOB_BLOCKS / 16; i++)
+      u_source.put(next + 1 + i, {16{16'h3F80}}, i == ROW_JOB_BLOCKS / 16 - 1);
+    next = u_source.beats;
+    u_source.put(next, header(WRITE_X, mask, 1'b1, ROW_JOB_COLUMN, 1), 1'b0);
+    u_source.put(next + 1, 256'h4000, 1'b1);
+    u_source.play_all();
+  endtask
+
+  // the last blocks of the row job on each slice in mask, which then owes one more row
+  task automatic start_row_job(input logic [7:0] mask, input int blocks);
+    logic [63:0] sum;
+
+    // FP32 from the double's fields, exact for these small integers
+    sum = $realtobits(2.0 * blocks);
+    for (int s = 0; s < SLICES; s++) begin
+      if (mask[s]) begin
+        u_results.expected[s][u_results.limit[s]] = {8'd0, 96'd0, sum[63], 8'(int'(sum[62:52]) - 896), sum[51:29]};
+        u_results.limit[s]++;
+      end
+    end
+    u_source.beats = 0;
+    u_source.put(0, header(START_JOB, mask, 1'b1, ROW_JOB_FIRST + ROW_JOB_BLOCKS - blocks, blocks), 1'b1);
+    u_source.play_all();
+  endtask
+
+  // a lone row held at m_axis with tready low, so that every edge is a stall until tready rises
+  task automatic hold_result_port(input int s);
+    int waited;
+    u_results.ready_percent = 0;
+    start_row_job(8'(1 << s), 1);
+    waited = 0;
+    while (m_axis_tvalid !== 1'b1) begin
+      step();
+      waited++;
+      if (waited > 1000)
+        fail($sformatf("no row from slice %0d to hold at m_axis", s));
+    end
+  endtask
+
+  // a one-block job on slice 4 with tready high from before its START_JOB, so that every stall seen
+  // before it falls in the PERF_CYCLES window, which now ends after the job's handshake
+  task automatic closing_job(input string name);
+    u_results.ready_percent = 100;
+    wait_cycles(4);
+    start_row_job(8'h10, 1);
+    wait_results(name, 1000);
+    if (last_stall_edge >= u_loads.last_accept_edge)
+      fail($sformatf("case %s: m_axis stalled at cycle %0d, after the closing START_JOB at cycle %0d", name,
+                     last_stall_edge, u_loads.last_accept_edge));
+  endtask
+
+  // the result port stalled at every edge of the window: a row held from before the clear keeps tvalid high,
+  // so the stall sampled at the edge before the first retirement counts too
+  task automatic stalls_in_window();
+    logic [31:0] perf_rows;
+    logic [31:0] perf_cycles;
+    logic [31:0] perf_stalls;
+    logic [31:0] last_rows;
+    logic [31:0] last_cycles;
+    logic [31:0] last_stalls;
+    int job_rows;
+    job_rows = 3 * 4 * ROW_JOB_BLOCKS;
+    load_row_jobs(8'hF0);
+    hold_result_port(4);
+    wait_cycles(8);
+
+    // clear and snapshot while stalled, with no retirement since the clear
+    u_apb.write_ok(REG_PERF_CTRL, 32'h2);
+    read_counts(perf_rows, perf_cycles, perf_stalls);
+    if (perf_rows !== 32'd0 || perf_cycles !== 32'd0 || perf_stalls !== 32'd0)
+      fail($sformatf("stalled clear: PERF_ROWS %0d, PERF_CYCLES %0d, PERF_STALLS %0d, expected 0", perf_rows,
+                     perf_cycles, perf_stalls));
+    wait_cycles(50);
+    snapshot_counts(perf_rows, perf_cycles, perf_stalls);
+    if (perf_rows !== 32'd0 || perf_cycles !== 32'd0 || perf_stalls !== 32'd0)
+      fail($sformatf("stalled snapshot with no retirement since the clear: counts %0d, %0d, %0d, expected 0",
+                     perf_rows, perf_cycles, perf_stalls));
+
+    // a snapshot while slices 5 to 7 retire
+    start_row_job(8'hE0, ROW_JOB_BLOCKS);
+    wait_cycles(40);
+    snapshot_counts(perf_rows, perf_cycles, perf_stalls);
+    $display("stalls in the window: snapshot in the job, PERF_ROWS %0d, PERF_CYCLES %0d, PERF_STALLS %0d",
+             perf_rows, perf_cycles, perf_stalls);
+    if (perf_rows === 32'd0 || perf_rows >= job_rows)
+      fail($sformatf("stalls in the window: the snapshot meant to fall in the job found PERF_ROWS %0d of %0d",
+                     perf_rows, job_rows));
+    if (perf_stalls !== perf_cycles)
+      fail($sformatf("stalled snapshot in the job: PERF_STALLS %0d, PERF_CYCLES %0d, expected equal", perf_stalls,
+                     perf_cycles));
+
+    // after the last retirement, and again long after it
+    wait_cycles(400);
+    snapshot_counts(last_rows, last_cycles, last_stalls);
+    $display("stalls in the window: snapshot after the job, PERF_ROWS %0d, PERF_CYCLES %0d, PERF_STALLS %0d",
+             last_rows, last_cycles, last_stalls);
+    if (last_rows !== job_rows)
+      fail($sformatf("stalled job: PERF_ROWS reads %0d, the job holds %0d block rows", last_rows, job_rows));
+    if (int'(last_cycles) < (4 * ROW_JOB_BLOCKS + rows - 1) / rows)
+      fail($sformatf("stalled job: PERF_CYCLES reads %0d for %0d blocks", last_cycles, ROW_JOB_BLOCKS));
+    if (last_stalls !== last_cycles)
+      fail($sformatf("stalled job: PERF_STALLS %0d, PERF_CYCLES %0d, expected equal", last_stalls, last_cycles));
+    wait_cycles(400);
+    snapshot_counts(perf_rows, perf_cycles, perf_stalls);
+    if (perf_rows !== last_rows || perf_cycles !== last_cycles || perf_stalls !== last_stalls)
+      fail($sformatf("stalled port after the last retirement: counts %0d, %0d, %0d, expected %0d, %0d, %0d",
+                     perf_rows, perf_cycles, perf_stalls, last_rows, last_cycles, last_stalls));
+
+    // a clear while the slices retire
+    start_row_job(8'hE0, ROW_JOB_BLOCKS);
+    wait_cycles(40);
+    u_apb.write_ok(REG_PERF_CTRL, 32'h2);
+    wait_cycles(400);
+    snapshot_counts(perf_rows, perf_cycles, perf_stalls);
+    $display("stalls in the window: clear in the job, PERF_ROWS %0d, PERF_CYCLES %0d, PERF_STALLS %0d",
+             perf_rows, perf_cycles, perf_stalls);
+    if (perf_rows === 32'd0 || perf_rows >= job_rows)
+      fail($sformatf("stalls in the window: the clear meant to fall in the job left PERF_ROWS %0d of %0d",
+                     perf_rows, job_rows));
+    if (perf_stalls !== perf_cycles)
+      fail($sformatf("stalled clear in the job: PERF_STALLS %0d, PERF_CYCLES %0d, expected equal", perf_stalls,
+                     perf_cycles));
+
+    u_results.ready_percent = 100;
+    wait_results("stalls in the window", 4000);
+  endtask
+
+  // the case's jobs again under random back-pressure, counted exactly: the clear finds m_axis idle, so no
+  // stall comes before the first retirement, and a closing job ends the window after the last stall
+  task automatic stalls_counted(input string name);
+    int next;
+    int job_packet;
+    logic [31:0] perf_rows;
+    logic [31:0] perf_cycles;
+    logic [31:0] perf_stalls;
+    load_case(name);
+    u_loads.clear_counts();
+    job_packet = first_job_packet();
+    u_apb.write_ok(REG_PERF_CTRL, 32'h2);
+    stall_edges = 0;
+    u_results.ready_percent = 30;
+    for (int p = job_packet; p < u_source.packets; p++) begin
+      if (u_source.packet_opcode(p) == START_JOB)
+        u_source.play(u_source.packet_first[p], u_source.packet_first[p + 1], 1'b0, next);
+    end
+    wait_results(name, 40000);
+    check_owed(name);
+    closing_job(name);
+    snapshot_counts(perf_rows, perf_cycles, perf_stalls);
+    $display("%s: jobs with m_axis_tready 30%%, PERF_ROWS %0d, PERF_CYCLES %0d, PERF_STALLS %0d", name, perf_rows,
+             perf_cycles, perf_stalls);
+    if (perf_rows !== 4 * total_blocks())
+      fail($sformatf("case %s: PERF_ROWS reads %0d, the jobs hold %0d block rows", name, perf_rows,
+                     4 * total_blocks()));
+    if (perf_stalls !== stall_edges)
+      fail($sformatf("case %s: PERF_STALLS reads %0d, %0d stall edges seen at m_axis inside the window", name,
+                     perf_stalls, stall_edges));
+    check_idle(name, 3'd0);
   endtask
 
 
@@ -900,23 +1127,40 @@
              u_results.total_received, u_source.packets);
   endtask
 
-  logic [11:0] unmapped_addresses [3] = '{12'h02C, 12'h400, 12'hFFC};
-  logic [11:0] read_only_addresses [8] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_BIST_STATUS,
-                                           REG_BIST_FAIL0, REG_BIST_FAIL1, REG_PERF_ROWS, REG_PERF_CYCLES};
+  logic [11:0] unmapped_addresses [3] = '{12'h030, 12'h400, 12'hFFC};
+  logic [11:0] read_only_addresses [9] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_BIST_STATUS, REG_BIST_FAIL0,
+                                           REG_BIST_FAIL1, REG_PERF_ROWS, REG_PERF_CYCLES, REG_PERF_STALLS};
 
   task automatic test_malformed();
     logic [31:0] value;
     logic [31:0] snapshot;
+    logic [31:0] snapshot_cycles;
+    logic [31:0] snapshot_stalls;
     logic [11:0] address;
     bit error;
-    bit cycles_nonzero;
+    bit counts_nonzero;
     run_case_by_packet("malformed");
+    load_row_jobs(8'h10);
+    closing_job("malformed");
 
-    // counts since reset
-    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
-    u_apb.read_ok(REG_PERF_ROWS, snapshot);
+    // counts since reset, every stall seen falling in the window
+    snapshot_counts(snapshot, snapshot_cycles, snapshot_stalls);
+    $display("malformed: PERF_ROWS %0d, PERF_CYCLES %0d, PERF_STALLS %0d", snapshot, snapshot_cycles,
+             snapshot_stalls);
     if (snapshot !== 4 * total_blocks())
       fail($sformatf("PERF_ROWS reads %0d, the jobs hold %0d block rows", snapshot, 4 * total_blocks()));
+    if (snapshot_stalls !== stall_edges)
+      fail($sformatf("PERF_STALLS reads %0d, %0d stall edges seen at m_axis since reset", snapshot_stalls,
+                     stall_edges));
+
+    // PERF_STALLS is read-only
+    u_apb.write(REG_PERF_STALLS, 32'hFFFF_FFFF, error);
+    if (!error)
+      fail("write to PERF_STALLS gave no pslverr");
+    u_apb.read(REG_PERF_STALLS, value, error);
+    if (error || value !== snapshot_stalls)
+      fail($sformatf("PERF_STALLS reads %0d with pslverr %0d after a write, %0d before", value, error,
+                     snapshot_stalls));
 
     // responses, and no effect of a write that misses the map
     foreach (unmapped_addresses[i]) begin
@@ -925,7 +1169,7 @@
     end
     foreach (read_only_addresses[i])
       u_apb.write(read_only_addresses[i], 32'hFFFF_FFFF, error);
-    for (int r = 0; r <= int'(REG_PERF_CYCLES[11:2]); r++) begin
+    for (int r = 0; r <= int'(REG_PERF_STALLS[11:2]); r++) begin
       for (int b = 0; b < 12; b++) begin
         address = 12'(4 * r) ^ (12'd1 << b);
         u_apb.read(address, value, error);
@@ -936,6 +1180,9 @@
     u_apb.read_ok(REG_PERF_ROWS, value);
     if (value !== snapshot)
       fail($sformatf("PERF_ROWS reads %0d after writes outside the map, %0d before", value, snapshot));
+    u_apb.read_ok(REG_PERF_STALLS, value);
+    if (value !== snapshot_stalls)
+      fail($sformatf("PERF_STALLS reads %0d after writes outside the map, %0d before", value, snapshot_stalls));
     u_apb.read_ok(REG_BIST_STATUS, value);
     if (value !== {30'd0, BIST_IDLE})
       fail($sformatf("BIST_STATUS reads 0x%08h after writes outside the map", value));
@@ -943,13 +1190,14 @@
 
     // a write with both bits set only clears, and the clear zeroes the snapshot too
     u_apb.write_ok(REG_PERF_CTRL, 32'h3);
-    read_perf(value, cycles_nonzero);
-    if (value !== 32'd0 || cycles_nonzero)
-      fail($sformatf("PERF_ROWS reads %0d or PERF_CYCLES not 0 after a clear", value));
+    read_perf(value, counts_nonzero);
+    if (value !== 32'd0 || counts_nonzero)
+      fail($sformatf("PERF_ROWS reads %0d, or PERF_CYCLES or PERF_STALLS, not 0 after a clear", value));
     u_apb.write_ok(REG_PERF_CTRL, 32'h1);
-    read_perf(value, cycles_nonzero);
-    if (value !== 32'd0 || cycles_nonzero)
-      fail($sformatf("PERF_ROWS reads %0d or PERF_CYCLES not 0 after a clear and a snapshot", value));
+    read_perf(value, counts_nonzero);
+    if (value !== 32'd0 || counts_nonzero)
+      fail($sformatf("PERF_ROWS reads %0d, or PERF_CYCLES or PERF_STALLS, not 0 after a clear and a snapshot",
+                     value));
   endtask
 
   // a status bit crosses from clk, so give it a few pclk cycles
@@ -1298,34 +1546,49 @@
     int job_packet;
     logic [31:0] snapshot;
     logic [31:0] snapshot_cycles;
+    logic [31:0] snapshot_stalls;
+    logic [31:0] perf_cycles;
+    logic [31:0] perf_stalls;
     logic [31:0] value;
     name = "back_to_back";
+    load_row_jobs(8'h10);
     load_case(name);
     job_packet = first_job_packet();
 
-    // reset in traffic, then the whole case from the first cycle after the release
+    // reset in traffic, then the whole case from the first cycle after the release, with back-pressure
     reset_in_traffic(name, 40);
     u_source.present(0);
+    u_results.ready_percent = 50;
     release_rst_n();
+    stall_edges = 0;
     u_loads.clear_counts();
     u_source.play(0, u_source.beats, 1'b1, next);
     check_first_accept();
     wait_results(name, 40000);
     check_owed(name);
     check_idle(name, 3'd0);
-    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
-    u_apb.read_ok(REG_PERF_ROWS, snapshot);
-    u_apb.read_ok(REG_PERF_CYCLES, snapshot_cycles);
+    closing_job(name);
+    snapshot_counts(snapshot, snapshot_cycles, snapshot_stalls);
+    $display("reset_clk: snapshot after the case, PERF_ROWS %0d, PERF_CYCLES %0d, PERF_STALLS %0d", snapshot,
+             snapshot_cycles, snapshot_stalls);
     if (snapshot !== 4 * total_blocks())
       fail($sformatf("PERF_ROWS reads %0d after rst_n, the jobs since hold %0d block rows", snapshot,
                      4 * total_blocks()));
     if (snapshot_cycles === 32'd0)
       fail("PERF_CYCLES reads 0 in a snapshot taken after jobs ran");
+    if (snapshot_stalls !== stall_edges || stall_edges == 0)
+      fail($sformatf("PERF_STALLS reads %0d after rst_n, %0d stall edges seen at m_axis since", snapshot_stalls,
+                     stall_edges));
 
-    // reset in traffic again, then only the jobs, which find the words kept in the SRAMs
+    // reset in traffic again with back-pressure, then only the jobs with tready high, which find the words
+    // kept in the SRAMs
+    load_case(name);
+    u_results.ready_percent = 50;
     reset_in_traffic(name, 60);
     u_source.present(u_source.packet_first[job_packet]);
+    u_results.ready_percent = 100;
     release_rst_n();
+    stall_edges = 0;
     u_loads.clear_counts();
     for (int p = job_packet; p < u_source.packets; p++) begin
       if (u_source.packet_opcode(p) == START_JOB)
@@ -1344,11 +1607,43 @@
     if (value !== snapshot_cycles)
       fail($sformatf("PERF_CYCLES reads %0d after rst_n and jobs, the snapshot before them was %0d", value,
                      snapshot_cycles));
-    u_apb.write_ok(REG_PERF_CTRL, 32'h1);
-    u_apb.read_ok(REG_PERF_ROWS, value);
+    u_apb.read_ok(REG_PERF_STALLS, value);
+    if (value !== snapshot_stalls)
+      fail($sformatf("PERF_STALLS reads %0d after rst_n and jobs, the snapshot before them was %0d", value,
+                     snapshot_stalls));
+    snapshot_counts(value, perf_cycles, perf_stalls);
     if (value !== 4 * total_blocks())
       fail($sformatf("PERF_ROWS reads %0d, the jobs since rst_n hold %0d block rows", value, 4 * total_blocks()));
+    if (perf_stalls !== stall_edges)
+      fail($sformatf("PERF_STALLS reads %0d, %0d stall edges seen at m_axis since rst_n", perf_stalls,
+                     stall_edges));
     $display("reset_clk: jobs alone after reset returned all %0d results", u_results.total_received);
+
+    // rst_n while m_axis stalls, with stalls in the counters and in the snapshot
+    hold_result_port(4);
+    u_apb.write_ok(REG_PERF_CTRL, 32'h2);
+    start_row_job(8'h10, ROW_JOB_BLOCKS);
+    wait_cycles(400);
+    snapshot_counts(snapshot, snapshot_cycles, snapshot_stalls);
+    if (snapshot_stalls !== snapshot_cycles || snapshot_stalls === 32'd0)
+      fail($sformatf("stalled job before rst_n: PERF_STALLS %0d, PERF_CYCLES %0d, expected equal and above 0",
+                     snapshot_stalls, snapshot_cycles));
+    assert_rst_n();
+    wait_cycles(4);
+    u_results.restart();
+    u_results.ready_percent = 100;
+    release_rst_n();
+    wait_clk_domain_ready();
+    read_counts(value, perf_cycles, perf_stalls);
+    if (value !== snapshot || perf_cycles !== snapshot_cycles || perf_stalls !== snapshot_stalls)
+      fail($sformatf("counts %0d, %0d, %0d after rst_n in a stall, the snapshot before it was %0d, %0d, %0d", value,
+                     perf_cycles, perf_stalls, snapshot, snapshot_cycles, snapshot_stalls));
+    snapshot_counts(value, perf_cycles, perf_stalls);
+    if (value !== 32'd0 || perf_cycles !== 32'd0 || perf_stalls !== 32'd0)
+      fail($sformatf("counts %0d, %0d, %0d in a snapshot after rst_n with no retirement since, expected 0", value,
+                     perf_cycles, perf_stalls));
+    $display("reset_clk: rst_n in a stall cleared the counters and kept PERF_STALLS %0d of PERF_CYCLES %0d",
+             snapshot_stalls, snapshot_cycles);
   endtask
 
   task automatic check_first_accept();
@@ -1365,9 +1660,17 @@
     int completed_edge;
     int cycles;
     int first_start;
+    logic [31:0] kept_rows;
+    logic [31:0] kept_cycles;
+    logic [31:0] kept_stalls;
+    logic [31:0] perf_rows;
+    logic [31:0] perf_cycles;
+    logic [31:0] perf_stalls;
     name = "xbuf_hazard";
+    load_row_jobs(8'h10);
     load_case(name);
     u_loads.clear_counts();
+    u_results.ready_percent = 50;
     branches_done = 0;
     fork
       begin
@@ -1423,6 +1726,18 @@
     check_owed(name);
     check_idle(name, 3'd0);
 
+    // the clk-side counts ran on through presetn
+    closing_job(name);
+    snapshot_counts(kept_rows, kept_cycles, kept_stalls);
+    $display("reset_pclk: snapshot after the case, PERF_ROWS %0d, PERF_CYCLES %0d, PERF_STALLS %0d", kept_rows,
+             kept_cycles, kept_stalls);
+    if (kept_rows !== 4 * total_blocks())
+      fail($sformatf("PERF_ROWS reads %0d after presetn, the jobs since reset hold %0d block rows", kept_rows,
+                     4 * total_blocks()));
+    if (kept_stalls !== stall_edges || stall_edges == 0)
+      fail($sformatf("PERF_STALLS reads %0d after presetn in traffic, %0d stall edges seen at m_axis since reset",
+                     kept_stalls, stall_edges));
+
     // BIST runs on through presetn and holds the stream, but is not reported
     bist_window = 1'b1;
     u_apb.write_ok(REG_BIST_CTRL, 32'h1);
@@ -1443,6 +1758,9 @@
     u_apb.read_ok(REG_BIST_STATUS, value);
     if (value !== 32'd0)
       fail($sformatf("BIST_STATUS reads 0x%08h after presetn during BIST, expected idle", value));
+    u_apb.read_ok(REG_PERF_STALLS, value);
+    if (value !== 32'd0)
+      fail($sformatf("PERF_STALLS reads %0d after presetn, before any snapshot", value));
 
     // a start written now waits for that run, then makes a whole run of its own
     bist_run(1'b0, cycles);
@@ -1451,6 +1769,12 @@
                      cycle - first_start));
     check_bist_flags('0);
 
+    // a snapshot after presetn finds the counts as they were
+    snapshot_counts(perf_rows, perf_cycles, perf_stalls);
+    if (perf_rows !== kept_rows || perf_cycles !== kept_cycles || perf_stalls !== kept_stalls)
+      fail($sformatf("counts %0d, %0d, %0d in a snapshot after presetn, expected %0d, %0d, %0d", perf_rows,
+                     perf_cycles, perf_stalls, kept_rows, kept_cycles, kept_stalls));
+
     // a case that reloads what it uses
     run_case("window_reload");
   endtask
diff -ruN a/tb/spmv_tb_apb_master.sv b/tb/spmv_tb_apb_master.sv
--- a/tb/spmv_tb_apb_master.sv
+++ b/tb/spmv_tb_apb_master.sv
@@ -67,7 +67,7 @@
   end
 
   function automatic bit mapped(input logic [11:0] address);
-    return address[11:2] <= REG_PERF_CYCLES[11:2];
+    return address[11:2] <= REG_PERF_STALLS[11:2];
   endfunction
 
   function automatic bit read_only(input logic [11:0] address);
@@ -75,7 +75,7 @@
     offset = {address[11:2], 2'b00};
     return offset == REG_ID || offset == REG_CONFIG || offset == REG_STATUS || offset == REG_BIST_STATUS
            || offset == REG_BIST_FAIL0 || offset == REG_BIST_FAIL1 || offset == REG_PERF_ROWS
-           || offset == REG_PERF_CYCLES;
+           || offset == REG_PERF_CYCLES || offset == REG_PERF_STALLS;
   endfunction
 
   // writes of a nonzero value to these cross to the clk domain and wait for its acknowledge
diff -ruN a/tb/spmv_tb_pkg.sv b/tb/spmv_tb_pkg.sv
--- a/tb/spmv_tb_pkg.sv
+++ b/tb/spmv_tb_pkg.sv
@@ -35,6 +35,7 @@
   localparam logic [11:0] REG_PERF_CTRL = 12'h020;
   localparam logic [11:0] REG_PERF_ROWS = 12'h024;
   localparam logic [11:0] REG_PERF_CYCLES = 12'h028;
+  localparam logic [11:0] REG_PERF_STALLS = 12'h02C;
 
   localparam logic [31:0] ID_VALUE = 32'h53504D56;
 
