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

  initial begin
    tready = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      expected_count[s] = 0;
      received[s] = 0;
      limit[s] = 0;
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

endmodule
