`timescale 1ns/1ps

module spmv_tb_loads (
  input logic         clk,
  input logic         rst_n,
  input int           cycle,
  input logic         bist_window,
  input logic [255:0] tdata,
  input logic         tvalid,
  input logic         tlast,
  input logic         tready
);
  import spmv_tb_pkg::*;

  localparam int PENDING_MAX = 512;
  localparam int JOBS_MAX = 1024;
  localparam int LATENCY = 3;
  localparam int LATE_LIMIT = 2000;

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    DISCARD
  } parse_t;

  // packet parser
  parse_t state = HEADER;
  logic [3:0] opcode;
  logic [7:0] mask;
  logic xbuf;
  logic [7:0] address;
  int count;
  int index;
  logic [2:0] error_flags = '0;

  // job bookkeeping
  logic [63:0] descriptor [SLICES][256];
  int owed [SLICES];
  int blocks_started [SLICES];
  int owed_total = 0;
  int jobs_started = 0;
  int first_job_edge = -1;
  int job_slice [JOBS_MAX];
  int job_first [JOBS_MAX];
  int job_count [JOBS_MAX];
  int beats_accepted = 0;
  int last_accept_edge = -1;

  // jobs since the last reset, per slice, kept until a result shows them finished
  localparam int TRACKED_JOBS = 256;
  int rows_seen [SLICES];
  int jobs_issued [SLICES];
  int jobs_finished [SLICES];
  int job_rows_through [SLICES][TRACKED_JOBS];
  bit job_closes_row [SLICES][TRACKED_JOBS];
  bit job_xbuf [SLICES][TRACKED_JOBS];
  int rows_started [SLICES];

  // a header that might be held keeps tready free until the next handshake
  bit hold_possible = 1'b0;
  int edges_out_of_reset = 0;
  int ready_checks = 0;

  // SRAM writes due three edges after the handshake edge
  bit pending_valid [PENDING_MAX];
  bit pending_optional [PENDING_MAX];
  int pending_slice [PENDING_MAX];
  int pending_macro [PENDING_MAX];
  int pending_address [PENDING_MAX];
  int pending_due [PENDING_MAX];
  int pending_total = 0;
  int writes_checked = 0;
  int writes_on_time [SLICES][MACROS];

  real hold_ns = 0.2;

  // slice * 8 + macro for each macro path seen
  int path_code [string];

  // macro pins hold any value until the first reset has reached the slices
  bit reset_seen = 1'b0;
  int edges_after_reset = 0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && edges_after_reset < 8)
      edges_after_reset <= edges_after_reset + 1;
  end

  initial begin
    forget_jobs();
    for (int i = 0; i < PENDING_MAX; i++)
      pending_valid[i] = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 256; i++)
        descriptor[s][i] = '0;
      for (int m = 0; m < MACROS; m++)
        writes_on_time[s][m] = 0;
    end
    clear_counts();
  end

  task automatic clear_counts();
    for (int s = 0; s < SLICES; s++) begin
      owed[s] = 0;
      blocks_started[s] = 0;
    end
    owed_total = 0;
    jobs_started = 0;
    first_job_edge = -1;
  endtask

  function automatic void forget_jobs();
    for (int s = 0; s < SLICES; s++) begin
      rows_seen[s] = 0;
      jobs_issued[s] = 0;
      jobs_finished[s] = 0;
      rows_started[s] = 0;
    end
  endfunction

  // a job whose last block ends a row is finished once that row has left the engine
  function automatic void note_result(input int s);
    rows_seen[s]++;
    for (int j = jobs_issued[s] - 1; j >= jobs_finished[s]; j--) begin
      if (job_closes_row[s][j % TRACKED_JOBS] && rows_seen[s] >= job_rows_through[s][j % TRACKED_JOBS]) begin
        jobs_finished[s] = j + 1;
        break;
      end
    end
  endfunction

  function automatic int jobs_open(input int s);
    return jobs_issued[s] - jobs_finished[s];
  endfunction

  function automatic bit reads_buffer(input int s, input bit buffer);
    for (int j = jobs_finished[s]; j < jobs_issued[s]; j++) begin
      if (job_xbuf[s][j % TRACKED_JOBS] == buffer)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // whether the job records could hold a good header
  function automatic bit may_hold(input logic [3:0] code, input logic [7:0] slices, input bit buffer);
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) begin
        case (code)
          WRITE_DESC, WRITE_VALUE:
            if (jobs_open(s) > 0)
              return 1'b1;
          WRITE_X:
            if (reads_buffer(s, buffer))
              return 1'b1;
          default:
            if (jobs_open(s) > 1)
              return 1'b1;
        endcase
      end
    end
    return 1'b0;
  endfunction

  function automatic int row_ends(input int s, input int first, input int total);
    int ends;
    ends = 0;
    for (int i = 0; i < total; i++) begin
      if (descriptor[s][(first + i) % 256][36] === 1'b1)
        ends++;
    end
    return ends;
  endfunction

  function automatic void expect_write(input int s, input int macro, input int word_address, input int due);
    for (int i = 0; i < PENDING_MAX; i++) begin
      if (!pending_valid[i]) begin
        pending_valid[i] = 1'b1;
        pending_optional[i] = 1'b0;
        pending_slice[i] = s;
        pending_macro[i] = macro;
        pending_address[i] = word_address;
        pending_due[i] = due;
        pending_total++;
        return;
      end
    end
    fail("load monitor: too many SRAM writes in flight");
  endfunction

  function automatic void data_beat(input logic [255:0] data, input int due);
    int word_address;
    word_address = (int'(address) + index) % 256;
    for (int s = 0; s < SLICES; s++) begin
      if (mask[s]) begin
        case (opcode)
          WRITE_DESC: begin
            expect_write(s, MACRO_DESC, word_address, due);
            descriptor[s][word_address] = data[63:0];
          end
          WRITE_VALUE: begin
            expect_write(s, MACRO_VAL0, word_address, due);
            expect_write(s, MACRO_VAL1, word_address, due);
          end
          default: expect_write(s, xbuf ? MACRO_XBUF1 : MACRO_XBUF0, word_address, due);
        endcase
      end
    end
  endfunction

  function automatic void start_jobs(input int edge_index);
    int ends;
    for (int s = 0; s < SLICES; s++) begin
      if (mask[s]) begin
        ends = row_ends(s, int'(address), count);
        owed[s] += ends;
        owed_total += ends;
        blocks_started[s] += count;
        rows_started[s] += ends;
        if (jobs_open(s) >= TRACKED_JOBS)
          fail("load monitor: too many jobs in flight");
        job_rows_through[s][jobs_issued[s] % TRACKED_JOBS] = rows_started[s];
        job_closes_row[s][jobs_issued[s] % TRACKED_JOBS] =
          descriptor[s][(int'(address) + count - 1) % 256][36] === 1'b1;
        job_xbuf[s][jobs_issued[s] % TRACKED_JOBS] = xbuf;
        jobs_issued[s]++;
        if (jobs_started < JOBS_MAX) begin
          job_slice[jobs_started] = s;
          job_first[jobs_started] = int'(address);
          job_count[jobs_started] = count;
        end
        jobs_started++;
      end
    end
    if (first_job_edge < 0)
      first_job_edge = edge_index;
  endfunction

  // tready is high in every cycle but in reset, its four release edges, a BIST run or a header that may wait
  always @(posedge clk) begin
    if (!rst_n) begin
      edges_out_of_reset <= 0;
      hold_possible = 1'b0;
      forget_jobs();
    end
    else begin
      if (edges_out_of_reset < 1000)
        edges_out_of_reset <= edges_out_of_reset + 1;
      if (reset_seen && edges_out_of_reset >= 4 && !bist_window && !hold_possible) begin
        if (tready !== 1'b1)
          fail($sformatf("s_axis_tready low at cycle %0d with no header that may wait and no BIST", cycle));
        ready_checks++;
      end
      if (tvalid === 1'b1 && tready === 1'b1)
        hold_possible = state == HEADER && (bist_window || (tdata[3:0] >= WRITE_DESC && tdata[3:0] <= START_JOB
                        && tdata[15:8] != 8'd0 && tdata[40:32] != 9'd0 && tdata[40:32] <= 9'd256
                        && may_hold(tdata[3:0], tdata[15:8], tdata[16])));
    end
  end

  // parse every accepted beat as the dispatcher must
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end
    else if (tvalid === 1'b1 && tready === 1'b1) begin
      beats_accepted <= beats_accepted + 1;
      last_accept_edge <= cycle;
      case (state)
        HEADER: begin
          opcode = tdata[3:0];
          mask = tdata[15:8];
          xbuf = tdata[16];
          address = tdata[31:24];
          count = int'(tdata[40:32]);
          index = 0;
          if (opcode < WRITE_DESC || opcode > START_JOB) begin
            error_flags[0] <= 1'b1;
            state <= tlast ? HEADER : DISCARD;
          end
          else if (mask == 8'd0 || count == 0 || count > 256) begin
            error_flags[1] <= 1'b1;
            state <= tlast ? HEADER : DISCARD;
          end
          else if (opcode == START_JOB) begin
            if (tlast) begin
              start_jobs(cycle);
            end
            else begin
              error_flags[2] <= 1'b1;
              state <= DISCARD;
            end
          end
          else if (tlast) begin
            error_flags[2] <= 1'b1;
          end
          else begin
            state <= DATA;
          end
        end
        DATA: begin
          data_beat(tdata, cycle + LATENCY);
          index = index + 1;
          if (tlast) begin
            if (index < count)
              error_flags[2] <= 1'b1;
            state <= HEADER;
          end
          else if (index == count) begin
            error_flags[2] <= 1'b1;
            state <= DISCARD;
          end
        end
        default: begin
          if (tlast)
            state <= HEADER;
        end
      endcase
    end
  end

  // a word accepted shortly before reset may or may not be written
  always @(negedge rst_n) begin
    for (int i = 0; i < PENDING_MAX; i++)
      pending_optional[i] = 1'b1;
  end

  // match the macro writes of each edge against the predicted ones
  always @(posedge clk) begin
    int edge_index;
    int s;
    int macro;
    int word_address;
    int found;
    string path;
    #(hold_ns);
    edge_index = cycle - 1;
    while (sram_trace_pkg::writes.size() > 0) begin
      path = sram_trace_pkg::writes[0].path;
      word_address = int'(sram_trace_pkg::writes[0].address);
      void'(sram_trace_pkg::writes.pop_front());
      if (edges_after_reset < 8)
        continue;
      if (!path_code.exists(path)) begin
        s = path_slice(path);
        macro = path_macro(path);
        if (s < 0 || macro < 0)
          fail($sformatf("SRAM write in %s, which names no slice and macro", path));
        path_code[path] = 8 * s + macro;
      end
      s = path_code[path] / 8;
      macro = path_code[path] % 8;
      found = -1;
      for (int i = 0; i < PENDING_MAX && found < 0 && pending_total > 0; i++) begin
        if (pending_valid[i] && pending_slice[i] == s && pending_macro[i] == macro
            && pending_address[i] == word_address && pending_due[i] == edge_index)
          found = i;
      end
      for (int i = 0; i < PENDING_MAX && found < 0 && pending_total > 0; i++) begin
        if (pending_valid[i] && pending_slice[i] == s && pending_macro[i] == macro
            && pending_address[i] == word_address && pending_optional[i])
          found = i;
      end
      if (found >= 0 && pending_due[found] == edge_index && !pending_optional[found])
        writes_on_time[s][macro]++;
      if (found >= 0) begin
        pending_valid[found] = 1'b0;
        pending_total--;
        writes_checked++;
      end
      else if (!bist_window) begin
        for (int i = 0; i < PENDING_MAX; i++) begin
          if (pending_valid[i] && pending_slice[i] == s && pending_macro[i] == macro
              && pending_address[i] == word_address)
            fail($sformatf("slice %0d %s word %0d written %0d clk edges after its handshake, expected %0d (the fourth edge counting the handshake as the first)",
                           s, macro_name(macro), word_address, edge_index - pending_due[i] + LATENCY,
                           LATENCY));
        end
        fail($sformatf("unexpected write to slice %0d %s word %0d at cycle %0d (%s)",
                       s, macro_name(macro), word_address, edge_index, path));
      end
    end
    for (int i = 0; i < PENDING_MAX && pending_total > 0; i++) begin
      if (pending_valid[i] && pending_due[i] <= edge_index) begin
        if (pending_optional[i]) begin
          if (pending_due[i] + 16 < edge_index) begin
            pending_valid[i] = 1'b0;
            pending_total--;
          end
        end
        else if (pending_due[i] + LATE_LIMIT <= edge_index) begin
          fail($sformatf("slice %0d %s word %0d accepted at cycle %0d was never written",
                         pending_slice[i], macro_name(pending_macro[i]), pending_address[i],
                         pending_due[i] - LATENCY));
        end
      end
    end
  end

  function automatic string pending_text();
    for (int i = 0; i < PENDING_MAX; i++) begin
      if (pending_valid[i] && !pending_optional[i])
        return $sformatf("slice %0d %s word %0d accepted at cycle %0d not yet written",
                         pending_slice[i], macro_name(pending_macro[i]), pending_address[i],
                         pending_due[i] - LATENCY);
    end
    return "";
  endfunction

  // every slice and every macro must have taken a word at its edge
  function automatic string untested_macros();
    string text;
    text = "";
    for (int s = 0; s < SLICES; s++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (writes_on_time[s][m] == 0)
          text = {text, $sformatf(" slice %0d %s", s, macro_name(m))};
      end
    end
    return text;
  endfunction

  function automatic bit in_write_x_data();
    return state == DATA && opcode == WRITE_X;
  endfunction

endmodule
