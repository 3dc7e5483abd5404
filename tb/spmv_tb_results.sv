`timescale 1ns/1ps

module spmv_tb_results (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  input  logic [2:0]   tid,
  input  logic [7:0]   tuser,
  output logic         tready
);
  import spmv_tb_pkg::*;

  logic [143:0] file_line [0:RESULTS_MAX-1];
  logic [135:0] expected [SLICES][RESULTS_MAX];
  int expected_count [SLICES];
  int received [SLICES];
  int limit [SLICES];
  int total_expected = 0;
  int total_received = 0;
  int first_edge = -1;
  int last_edge = -1;

  int ready_percent = 100;
  int unsigned random_state = 32'h9E3779B9;

  // the collector's column, arbiter and output registers
  localparam int RESULT_EDGES = 3;
  localparam real HOLD_NS = 0.2;

  typedef struct {
    int           departed;
    logic [135:0] row;
    bit           alone;
  } in_flight_t;

  in_flight_t in_flight [SLICES][$];
  int lone_rows [SLICES];
  int lone_edges_max [SLICES];
  int edges_out_of_reset = 0;

  initial begin
    tready = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      expected_count[s] = 0;
      received[s] = 0;
      limit[s] = 0;
      lone_rows[s] = 0;
      lone_edges_max[s] = 0;
    end
  end

  always @(posedge clk) begin
    if (ready_percent >= 100) begin
      tready <= 1'b1;
    end
    else begin
      random_state = next_random(random_state);
      tready <= (random_state % 100) < ready_percent;
    end
  end

  task automatic load(input string path);
    int line_count;
    int s;
    for (int i = 0; i < RESULTS_MAX; i++)
      file_line[i] = '1;
    $readmemh(path, file_line);
    for (int i = 0; i < SLICES; i++)
      expected_count[i] = 0;
    line_count = 0;
    while (line_count < RESULTS_MAX && file_line[line_count][143:139] === 5'd0) begin
      s = int'(file_line[line_count][138:136]);
      expected[s][expected_count[s]] = file_line[line_count][135:0];
      expected_count[s]++;
      line_count++;
    end
    total_expected = line_count;
    restart();
  endtask

  // count from the first expected result again, as after a reset
  task automatic restart();
    for (int s = 0; s < SLICES; s++) begin
      received[s] = 0;
      limit[s] = expected_count[s];
    end
    total_received = 0;
    first_edge = -1;
    last_edge = -1;
  endtask

  function automatic bit complete();
    for (int s = 0; s < SLICES; s++) begin
      if (received[s] < limit[s])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string missing_text();
    string text;
    text = "";
    for (int s = 0; s < SLICES; s++) begin
      if (received[s] < limit[s])
        text = {text, $sformatf(" slice %0d %0d of %0d", s, received[s], limit[s])};
    end
    return text;
  endfunction

  always @(posedge clk) begin
    int s;
    if (rst_n && tvalid === 1'b1 && tready) begin
      if ($isunknown(tid))
        fail("m_axis_tid unknown in a handshake");
      s = int'(tid);
      if (tlast !== 1'b1)
        fail($sformatf("m_axis_tlast is not 1 on a result of slice %0d", s));
      if (received[s] >= limit[s]) begin
        fail($sformatf("extra result from slice %0d (row %0d, data %032h) after %0d expected",
                       s, tuser, tdata, limit[s]));
      end
      else if ({tuser, tdata} !== expected[s][received[s]]) begin
        fail($sformatf("slice %0d result %0d: expected row %0d data %032h, seen row %0d data %032h",
                       s, received[s], expected[s][received[s]][135:128],
                       expected[s][received[s]][127:0], tuser, tdata));
      end
      received[s]++;
      total_received++;
      if (first_edge < 0)
        first_edge = cycle;
      last_edge = cycle;
    end
  end

  // each row from its slice's result port to m_axis. A row that meets no other row in the top and no
  // stall of m_axis_tready passes the collector's three registers and nothing else.
  always @(posedge clk) begin
    int now;
    int s;
    int total;
    bit handshake;
    bit stalled;
    logic [2:0] slice;
    logic [135:0] row;
    departure_t departure;
    in_flight_t oldest;
    now = clk_edges;
    handshake = rst_n && tvalid === 1'b1 && tready;
    stalled = !tready;
    slice = tid;
    row = {tuser, tdata};
    #(HOLD_NS);

    // rows sent around a reset are lost in the top
    if (!rst_n || edges_out_of_reset < 4) begin
      edges_out_of_reset = rst_n ? edges_out_of_reset + 1 : 0;
      for (int t = 0; t < SLICES; t++)
        in_flight[t].delete();
      departures.delete();
    end
    else begin
      if (stalled) begin
        for (int t = 0; t < SLICES; t++) begin
          foreach (in_flight[t][i])
            in_flight[t][i].alone = 1'b0;
        end
      end

      if (handshake && !$isunknown(slice)) begin
        s = int'(slice);
        if (in_flight[s].size() == 0)
          fail($sformatf("slice %0d row %0d reached m_axis at clk edge %0d, but the slice sent no row", s,
                         row[135:128], now));
        oldest = in_flight[s].pop_front();
        if (row !== oldest.row)
          fail($sformatf("slice %0d sent row %0d data %032h at clk edge %0d, m_axis carries row %0d data %032h",
                         s, oldest.row[135:128], oldest.row[127:0], oldest.departed, row[135:128],
                         row[127:0]));
        if (oldest.alone) begin
          lone_rows[s]++;
          if (now - oldest.departed > lone_edges_max[s])
            lone_edges_max[s] = now - oldest.departed;
          if (now - oldest.departed > RESULT_EDGES)
            fail($sformatf("slice %0d row %0d reached m_axis %0d clk edges after its result port, at most %0d with no other row and no stall",
                           s, row[135:128], now - oldest.departed, RESULT_EDGES));
        end
      end

      while (departures.size() > 0) begin
        departure = departures.pop_front();
        in_flight[departure.slice].push_back('{departure.departed, departure.row, 1'b1});
      end

      total = 0;
      for (int t = 0; t < SLICES; t++)
        total += in_flight[t].size();
      if (total > 1) begin
        for (int t = 0; t < SLICES; t++) begin
          foreach (in_flight[t][i])
            in_flight[t][i].alone = 1'b0;
        end
      end
    end
  end

  function automatic void clear_lone_counts();
    for (int s = 0; s < SLICES; s++) begin
      lone_rows[s] = 0;
      lone_edges_max[s] = 0;
    end
  endfunction

endmodule

// bound into every slice, so that only the slice's own ports are seen, in the RTL and in a netlist alike
module spmv_tb_departures (
  input logic         clk,
  input logic         res_valid,
  input logic [7:0]   res_row,
  input logic [127:0] res_data
);
  import spmv_tb_pkg::*;

  int slice = -1;

  initial begin
    slice = path_slice($sformatf("%m"));
    if (slice < 0)
      fail($sformatf("result probe in %m names no slice"));
  end

  always @(posedge clk) begin
    if (res_valid === 1'b1)
      departures.push_back('{slice, clk_edges, {res_row, res_data}});
  end

endmodule
