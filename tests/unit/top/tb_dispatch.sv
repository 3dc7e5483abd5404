`timescale 1ns / 1ps

module tb_dispatch;
  import spmv_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   failures = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stream port
  logic [255:0] tdata = '0;
  logic         tvalid = 1'b0;
  logic         tlast = 1'b0;
  logic         tready;

  // dispatcher and column sets
  logic [255:0]      beat_data;
  logic [SLICES-1:0] ld_valid;
  logic [1:0]        ld_kind;
  logic [7:0]        ld_addr;
  logic [SLICES-1:0] job_start;
  logic [7:0]        job_first;
  logic [8:0]        job_count;
  logic              job_xbuf;
  logic [SLICES-1:0] job_done;
  logic              bist_hold = 1'b0;
  logic              bist_quiet;
  logic              held;
  logic [SLICES-1:0] running;
  logic [SLICES-1:0] pending;
  logic [2:0]        error;
  logic              error_clear = 1'b0;
  logic [2:0]        error_clear_mask = '0;

  spmv_dispatch dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (tdata),
    .s_axis_tvalid    (tvalid),
    .s_axis_tlast     (tlast),
    .s_axis_tready    (tready),
    .beat_data        (beat_data),
    .ld_valid         (ld_valid),
    .ld_kind          (ld_kind),
    .ld_addr          (ld_addr),
    .job_start        (job_start),
    .job_first        (job_first),
    .job_count        (job_count),
    .job_xbuf         (job_xbuf),
    .job_done         (job_done),
    .bist_hold        (bist_hold),
    .bist_quiet       (bist_quiet),
    .held             (held),
    .running          (running),
    .pending          (pending),
    .error            (error),
    .error_clear      (error_clear),
    .error_clear_mask (error_clear_mask)
  );

  logic [SLICES-1:0]        slice_ld_valid;
  logic [COLUMNS-1:0][1:0]  column_ld_kind;
  logic [COLUMNS-1:0][7:0]  column_ld_addr;
  logic [COLUMNS-1:0][255:0] column_ld_data;
  logic [SLICES-1:0]        slice_job_start;
  logic [COLUMNS-1:0][7:0]  column_job_first;
  logic [COLUMNS-1:0][8:0]  column_job_count;
  logic [COLUMNS-1:0]       column_job_xbuf;
  logic [SLICES-1:0]        slice_job_done = '0;
  logic [COLUMNS-1:0]       column_rst_n;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    spmv_engine_column u_column (
      .clk              (clk),
      .rst_n            (rst_n),
      .rst_clk_n        (rst_n),
      .ld_valid         ({ld_valid[c + COLUMNS], ld_valid[c]}),
      .ld_kind          (ld_kind),
      .ld_addr          (ld_addr),
      .ld_data          (beat_data),
      .job_start        ({job_start[c + COLUMNS], job_start[c]}),
      .job_first        (job_first),
      .job_count        (job_count),
      .job_xbuf         (job_xbuf),
      .job_done         ({job_done[c + COLUMNS], job_done[c]}),
      .bist_en          (1'b0),
      .bist_clear       (1'b0),
      .bist_ce          (1'b0),
      .bist_we          (1'b0),
      .bist_addr        (8'd0),
      .bist_data        (1'b0),
      .slice_rst_n      (column_rst_n[c]),
      .slice_ld_valid   ({slice_ld_valid[c + COLUMNS], slice_ld_valid[c]}),
      .slice_ld_kind    (column_ld_kind[c]),
      .slice_ld_addr    (column_ld_addr[c]),
      .slice_ld_data    (column_ld_data[c]),
      .slice_job_start  ({slice_job_start[c + COLUMNS], slice_job_start[c]}),
      .slice_job_first  (column_job_first[c]),
      .slice_job_count  (column_job_count[c]),
      .slice_job_xbuf   (column_job_xbuf[c]),
      .slice_job_done   ({slice_job_done[c + COLUMNS], slice_job_done[c]}),
      .slice_bist_en    (),
      .slice_bist_clear (),
      .slice_bist_ce    (),
      .slice_bist_we    (),
      .slice_bist_addr  (),
      .slice_bist_data  ()
    );
  end

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      failures++;
      $display("FAIL %0d: %s", cycle, text);
    end
  endtask

  // slice model: memories and the job queue as the slice keeps it
  typedef struct {
    int start_edge;
    int first_read;
    int last_read;
    bit xbuf;
  } job_t;

  logic [63:0]  desc_mem [SLICES][256];
  logic [255:0] value_mem [SLICES][256];
  logic [63:0]  x_mem [SLICES][2][256];
  job_t         jobs [SLICES][$];
  int           done_edges [SLICES][$];
  int           writes = 0;
  int           starts = 0;

  // each beat that must be written: its handshake edge, or -1 if it waited behind a hold
  int           expect_edge [$];
  int           accept_edge [$];
  int           latency_checked = 0;

  // handshake edge of the last beat sent, and the edges at which written beats are due in the
  // column register
  int           last_handshake;
  int           column_due [$];

  function automatic void land_write(int slice, int kind, int address, logic [255:0] data, int edge_n);
    foreach (jobs[slice][j]) begin
      if (jobs[slice][j].start_edge <= edge_n && edge_n <= jobs[slice][j].last_read) begin
        if (kind < 2 || (kind - 2) == int'(jobs[slice][j].xbuf)) begin
          failures++;
          $display("FAIL %0d: slice %0d kind %0d write at edge %0d hits a live job", cycle, slice, kind, edge_n);
        end
      end
    end
    case (kind)
      0: desc_mem[slice][address] = data[63:0];
      1: value_mem[slice][address] = data;
      2: x_mem[slice][0][address] = data[63:0];
      default: x_mem[slice][1][address] = data[63:0];
    endcase
  endfunction

  // sampled on the falling edge: registers show what the last rising edge loaded
  always @(negedge clk) begin
    if (rst_n) begin
      if (tvalid && tready) begin
        accept_edge.push_back(cycle + 1);
      end

      if (slice_ld_valid != '0) begin
        writes++;
        for (int s = 0; s < SLICES; s++) begin
          if (slice_ld_valid[s]) begin
            // column register loaded at this edge, slice input register at the next, macro after that
            land_write(s, int'(column_ld_kind[s % COLUMNS]), int'(column_ld_addr[s % COLUMNS]),
                       column_ld_data[s % COLUMNS], cycle + 2);
          end
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        if (slice_job_start[s]) begin
          job_t job;
          int   live;
          live = 0;
          starts++;
          job.start_edge = cycle + 1;
          job.first_read = cycle + 2;
          foreach (jobs[s][j]) begin
            if (jobs[s][j].last_read >= job.start_edge) begin
              live++;
            end
            if (jobs[s][j].last_read + 1 > job.first_read) begin
              job.first_read = jobs[s][j].last_read + 1;
            end
          end
          check(live < 2, $sformatf("slice %0d started with two jobs held", s));
          job.last_read = job.first_read + int'(column_job_count[s % COLUMNS]) - 1;
          job.xbuf = column_job_xbuf[s % COLUMNS];
          jobs[s].push_back(job);
          done_edges[s].push_back(job.last_read);
        end
      end
    end
  end

  // job_done leaves the slice register right after the edge of the last read
  always @(posedge clk) begin
    #0.1;
    for (int s = 0; s < SLICES; s++) begin
      slice_job_done[s] = 1'b0;
      if (done_edges[s].size() != 0 && done_edges[s][0] == cycle) begin
        slice_job_done[s] = 1'b1;
        void'(done_edges[s].pop_front());
      end
    end
  end

  // stream driver
  int gap_max = 0;

  task automatic send(input logic [255:0] data, input bit last);
    int   gap;
    logic ready_before;
    gap = (gap_max > 0) ? $urandom_range(gap_max, 0) : 0;
    repeat (gap) @(posedge clk);
    #0.2;
    ready_before = tready;
    tdata = data;
    tlast = last;
    tvalid = 1'b1;
    #0.01;
    check(tready === ready_before, "tready must not follow tvalid or tdata");
    forever begin
      @(negedge clk);
      if (tready) begin
        break;
      end
    end
    last_handshake = cycle + 1;
    @(posedge clk);
    #0.2;
    tvalid = 1'b0;
    tdata = 'x;
    tlast = 1'b0;
  endtask

  function automatic logic [255:0] header(logic [3:0] opcode, logic [7:0] mask, bit xbuf,
                                          logic [7:0] address, logic [8:0] count);
    logic [255:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat[3:0] = opcode;
    beat[7:4] = 4'h0;
    beat[15:8] = mask;
    beat[16] = xbuf;
    beat[31:24] = address;
    beat[40:32] = count;
    return beat;
  endfunction

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // expected memories, written by the test as it sends
  logic [63:0]  desc_ref [SLICES][256];
  logic [255:0] value_ref [SLICES][256];
  logic [63:0]  x_ref [SLICES][2][256];

  task automatic write_cmd(input logic [3:0] opcode, input logic [7:0] mask, input bit xbuf,
                           input logic [7:0] address, input int count, input int written,
                           input int last_at);
    send(header(opcode, mask, xbuf, address, 9'(count)), 1'b0);
    for (int i = 0; i < count || i < last_at; i++) begin
      logic [255:0] beat;
      beat = random_beat();
      if (i < written) begin
        for (int s = 0; s < SLICES; s++) begin
          if (mask[s]) begin
            case (opcode)
              OP_WRITE_DESC: desc_ref[s][8'(address + i)] = beat[63:0];
              OP_WRITE_VALUE: value_ref[s][8'(address + i)] = beat;
              default: x_ref[s][xbuf][8'(address + i)] = beat[63:0];
            endcase
          end
        end
      end
      send(beat, i == last_at - 1);
      if (i < written) begin
        column_due.push_back(last_handshake + 1);
      end
      if (i == last_at - 1) begin
        break;
      end
    end
  endtask

  task automatic write_ok(input logic [3:0] opcode, input logic [7:0] mask, input bit xbuf,
                          input logic [7:0] address, input int count);
    write_cmd(opcode, mask, xbuf, address, count, count, count);
  endtask

  task automatic start_job(input logic [7:0] mask, input bit xbuf, input logic [7:0] first,
                           input int count);
    send(header(OP_START_JOB, mask, xbuf, first, 9'(count)), 1'b1);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic compare_memories(input string step);
    int bad = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int a = 0; a < 256; a++) begin
        if (desc_mem[s][a] !== desc_ref[s][a]) bad++;
        if (value_mem[s][a] !== value_ref[s][a]) bad++;
        if (x_mem[s][0][a] !== x_ref[s][0][a]) bad++;
        if (x_mem[s][1][a] !== x_ref[s][1][a]) bad++;
      end
    end
    check(bad == 0, $sformatf("%s: %0d words differ from the expected memories", step, bad));
  endtask

  task automatic wait_idle();
    int limit = 2000;
    while ((running != '0 || pending != '0) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    check(limit > 0, "jobs never finished");
    settle(4);
  endtask

  // latency of back-to-back data beats: column register one edge after the handshake
  int column_edges [$];

  always @(negedge clk) begin
    if (rst_n && slice_ld_valid != '0) begin
      column_edges.push_back(cycle);
    end
  end

  // every written beat, held packets included: column register one edge after its handshake
  always @(negedge clk) begin
    if (rst_n && slice_ld_valid != '0) begin
      if (column_due.size() == 0) begin
        check(1'b0, "column register loaded with no beat due");
      end
      else begin
        if (column_due[0] != cycle) begin
          check(1'b0, $sformatf("beat due in the column register at edge %0d came at edge %0d",
                                column_due[0], cycle));
        end
        void'(column_due.pop_front());
      end
    end
  end

  task automatic measure_latency(input int data_beats);
    int handshake [$];
    int loaded [$];
    accept_edge.delete();
    column_edges.delete();
    write_ok(OP_WRITE_VALUE, 8'h21, 1'b0, 8'd40, data_beats);
    settle(4);
    handshake = accept_edge;
    loaded = column_edges;
    check(handshake.size() == data_beats + 1 && loaded.size() == data_beats, "latency: beat count");
    for (int i = 0; i < data_beats && i < loaded.size(); i++) begin
      check(loaded[i] - handshake[i + 1] == 1,
            $sformatf("latency: beat %0d handshake edge %0d column edge %0d", i, handshake[i + 1], loaded[i]));
      latency_checked++;
    end
  endtask

  initial begin
    int xwrite_edge;

    for (int s = 0; s < SLICES; s++) begin
      for (int a = 0; a < 256; a++) begin
        desc_mem[s][a] = '0;
        value_mem[s][a] = '0;
        x_mem[s][0][a] = '0;
        x_mem[s][1][a] = '0;
        desc_ref[s][a] = '0;
        value_ref[s][a] = '0;
        x_ref[s][0][a] = '0;
        x_ref[s][1][a] = '0;
      end
    end

    settle(4);
    #0.2 rst_n = 1'b1;
    settle(2);

    // decode: every opcode, multicast, address wrap
    write_ok(OP_WRITE_DESC, 8'h05, 1'b0, 8'd250, 10);
    write_ok(OP_WRITE_VALUE, 8'h80, 1'b0, 8'd0, 3);
    write_ok(OP_WRITE_X, 8'hFF, 1'b1, 8'd7, 4);
    write_ok(OP_WRITE_X, 8'h10, 1'b0, 8'd255, 2);
    settle(6);
    compare_memories("decode");
    check(error == 3'b000, "decode: no error expected");

    // latency, stream not held
    measure_latency(16);
    compare_memories("latency");

    // a start followed at once by descriptor and value writes to the same slice
    start_job(8'h02, 1'b0, 8'd0, 12);
    write_ok(OP_WRITE_DESC, 8'h02, 1'b0, 8'd0, 3);
    write_ok(OP_WRITE_VALUE, 8'h02, 1'b0, 8'd9, 2);
    start_job(8'h02, 1'b0, 8'd5, 1);
    write_ok(OP_WRITE_DESC, 8'h02, 1'b0, 8'd5, 1);
    wait_idle();
    compare_memories("start then load");

    // x(N+2) right after the start of job N+1 while job N runs
    start_job(8'h01, 1'b0, 8'd0, 60);
    start_job(8'h01, 1'b1, 8'd0, 30);
    write_ok(OP_WRITE_X, 8'h01, 1'b0, 8'd0, 4);
    check(running[0] && !pending[0], "x hazard: x0 write must wait for job N only");
    wait_idle();
    compare_memories("x buffer in use");

    // the same as a multicast to a busy and an idle slice
    start_job(8'h04, 1'b1, 8'd0, 40);
    xwrite_edge = cycle;
    write_ok(OP_WRITE_X, 8'h0C, 1'b1, 8'd20, 2);
    check(cycle - xwrite_edge > 40, "multicast x write must wait for the busy slice");
    wait_idle();
    compare_memories("multicast x write");

    // x write to the buffer no job reads goes through at once
    start_job(8'h08, 1'b0, 8'd0, 80);
    xwrite_edge = cycle;
    write_ok(OP_WRITE_X, 8'h08, 1'b1, 8'd0, 4);
    check(cycle - xwrite_edge < 20, "x write to the other buffer must not wait");
    check(running[3], "x write to the other buffer overtook the job");
    wait_idle();

    // a third start waits for the first job to finish
    start_job(8'h40, 1'b0, 8'd0, 30);
    start_job(8'h40, 1'b0, 8'd0, 30);
    start_job(8'h40, 1'b1, 8'd0, 5);
    settle(6);
    check(running[6] && pending[6], "third start must wait behind the pending job");
    check(!tready, "a held header must keep tready low");
    wait_idle();
    compare_memories("start hold");
    check(starts == 9, $sformatf("expected 9 job starts, saw %0d", starts));

    // malformed packets
    error_clear_mask = 3'b111;
    @(posedge clk) #0.2 error_clear = 1'b1;
    @(posedge clk) #0.2 error_clear = 1'b0;

    send(header(4'd7, 8'h01, 1'b0, 8'd0, 9'd3), 1'b0);
    send(random_beat(), 1'b0);
    send(random_beat(), 1'b0);
    send(random_beat(), 1'b1);
    settle(3);
    check(error == 3'b001, $sformatf("unknown opcode: error %b", error));
    write_ok(OP_WRITE_DESC, 8'h01, 1'b0, 8'd100, 2);

    send(header(OP_WRITE_DESC, 8'h00, 1'b0, 8'd0, 9'd2), 1'b0);
    send(random_beat(), 1'b0);
    send(random_beat(), 1'b1);
    send(header(OP_WRITE_X, 8'h01, 1'b0, 8'd0, 9'd0), 1'b1);
    send(header(OP_START_JOB, 8'h01, 1'b0, 8'd0, 9'd257), 1'b1);
    settle(3);
    check(error == 3'b011, $sformatf("bad fields: error %b", error));
    check(running == '0, "a bad start must not run");

    send(header(OP_START_JOB, 8'h01, 1'b0, 8'd0, 9'd4), 1'b0);
    send(random_beat(), 1'b0);
    send(random_beat(), 1'b1);
    settle(3);
    check(error == 3'b111, $sformatf("start without tlast: error %b", error));
    check(running == '0 && pending == '0, "a start without tlast must not run");

    // early tlast: beats up to the tlast are written
    write_cmd(OP_WRITE_DESC, 8'h11, 1'b0, 8'd200, 4, 2, 2);
    // late tlast: count beats are written, the rest dropped
    write_cmd(OP_WRITE_DESC, 8'h11, 1'b0, 8'd210, 2, 2, 4);
    // write header with tlast: nothing written
    send(header(OP_WRITE_VALUE, 8'h11, 1'b0, 8'd0, 9'd3), 1'b1);
    write_ok(OP_WRITE_VALUE, 8'h11, 1'b0, 8'd220, 2);
    settle(6);
    compare_memories("malformed");

    error_clear_mask = 3'b100;
    @(posedge clk) #0.2 error_clear = 1'b1;
    @(posedge clk) #0.2 error_clear = 1'b0;
    settle(1);
    check(error == 3'b011, $sformatf("clear of the length flag alone: error %b", error));

    // bist hold stops the stream at the next packet boundary
    fork
      write_ok(OP_WRITE_DESC, 8'h01, 1'b0, 8'd30, 6);
      begin
        settle(3);
        #0.2 bist_hold = 1'b1;
      end
    join
    accept_edge.delete();
    fork
      start_job(8'h01, 1'b0, 8'd0, 4);
    join_none
    settle(3);
    check(held, "bist hold: stream must be held");
    check(accept_edge.size() == 0, "bist hold: no beat may be taken after the packet boundary");
    check(running == '0, "bist hold: no header may be taken");
    repeat (6) @(posedge clk);
    check(bist_quiet, "bist hold: quiet expected");
    check(accept_edge.size() == 0, "bist hold: the stream must stay stopped");
    #0.2 bist_hold = 1'b0;
    settle(4);
    check(!bist_quiet && !held && running[0], "bist hold: the start goes out after release");
    wait_idle();
    compare_memories("bist hold");

    // a packet whose header waits on a hazard when BIST holds is finished first
    start_job(8'h02, 1'b0, 8'd0, 30);
    start_job(8'h02, 1'b1, 8'd0, 30);
    accept_edge.delete();
    fork
      begin
        write_ok(OP_WRITE_X, 8'h02, 1'b0, 8'd60, 3);
        start_job(8'h02, 1'b0, 8'd0, 2);
      end
    join_none
    settle(3);
    #0.2 bist_hold = 1'b1;
    settle(3);
    check(!held && !tready && accept_edge.size() == 1, "bist hold over a held header: the header waits on its hazard");
    while (accept_edge.size() < 4) begin
      @(posedge clk);
    end
    settle(3);
    check(held && !tready, "bist hold over a held header: stream held after the packet");
    while (running != '0 || pending != '0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    check(bist_quiet && accept_edge.size() == 4, "bist hold over a held header: quiet once the jobs end");
    #0.2 bist_hold = 1'b0;
    while (accept_edge.size() < 5) begin
      @(posedge clk);
    end
    wait_idle();
    compare_memories("bist hold over a held header");

    // random gaps and random traffic
    gap_max = 3;
    for (int n = 0; n < 40; n++) begin
      int kind = $urandom_range(3, 0);
      logic [7:0] mask = 8'($urandom_range(255, 1));
      if (kind == 3) begin
        start_job(mask, 1'($urandom_range(1, 0)), 8'($urandom), $urandom_range(40, 1));
      end
      else begin
        write_ok(kind == 0 ? OP_WRITE_DESC : kind == 1 ? OP_WRITE_VALUE : OP_WRITE_X, mask,
                 1'($urandom_range(1, 0)), 8'($urandom), $urandom_range(8, 1));
      end
    end
    wait_idle();
    compare_memories("random traffic");
    gap_max = 0;

    // reset in mid-traffic: tready falls with the reset
    fork
      write_ok(OP_WRITE_VALUE, 8'h01, 1'b0, 8'd0, 50);
      begin
        settle(10);
        #0.3 rst_n = 1'b0;
        #0.05 check(!tready, "tready must fall as reset asserts");
      end
    join_any
    disable fork;
    tvalid = 1'b0;
    settle(3);
    check(running == '0 && pending == '0 && error == '0, "reset clears records and errors");
    column_due.delete();
    #0.2 rst_n = 1'b1;
    #0.05 check(tready, "tready must be high after reset");
    for (int a = 0; a < 256; a++) begin
      value_ref[0][a] = value_mem[0][a];
    end
    write_ok(OP_WRITE_VALUE, 8'h01, 1'b0, 8'd77, 1);
    settle(5);
    compare_memories("after reset");

    $display("writes %0d, starts %0d, latency checks %0d", writes, starts, latency_checked);
    if (failures == 0) begin
      $display("PASS tb_dispatch");
    end
    else begin
      $display("FAIL tb_dispatch: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_dispatch: timeout");
    $finish;
  end

endmodule
