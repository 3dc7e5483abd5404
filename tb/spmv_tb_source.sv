`timescale 1ns/1ps

module spmv_tb_source (
  input  logic         clk,
  output logic [255:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);
  import spmv_tb_pkg::*;

  logic [287:0] beat [0:BEATS_MAX-1];
  int beats = 0;
  int packet_first [0:BEATS_MAX];
  int packets = 0;

  real hold_ns = 0.1;
  int gap_percent = 0;
  int gap_limit = 8;
  int unsigned random_state = 32'h1234567;

  // stop_now leaves the current beat on the port, for a reset with tvalid high
  bit stop_now = 0;
  bit stop_at_boundary = 0;
  int accepted = 0;

  logic accept_q;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  always @(posedge clk)
    accept_q <= (tvalid === 1'b1) && (tready === 1'b1);

  function automatic int random_below(input int limit);
    random_state = next_random(random_state);
    return int'(random_state % limit);
  endfunction

  task automatic step();
    @(posedge clk);
    #(hold_ns);
  endtask

  task automatic load(input string path);
    for (int i = 0; i < BEATS_MAX; i++)
      beat[i] = '1;
    $readmemh(path, beat);
    beats = 0;
    while (beats < BEATS_MAX && beat[beats][271:257] === 15'd0)
      beats++;
    if (beats == 0)
      fail($sformatf("no beats read from %s", path));
    find_packets();
  endtask

  function automatic void find_packets();
    packets = 0;
    for (int i = 0; i < beats; i++) begin
      if (i == 0 || beat[i - 1][256]) begin
        packet_first[packets] = i;
        packets++;
      end
    end
    packet_first[packets] = beats;
  endfunction

  // beats written by a test in place of a case
  function automatic void put(input int index, input logic [255:0] data, input bit last);
    beat[index] = {16'd0, 15'd0, last, data};
    if (index >= beats)
      beats = index + 1;
    find_packets();
  endfunction

  function automatic logic [3:0] packet_opcode(input int packet);
    return beat[packet_first[packet]][3:0];
  endfunction

  // put one beat on the port at once, without waiting for an edge
  task automatic present(input int index);
    tdata = beat[index][255:0];
    tlast = beat[index][256];
    tvalid = 1'b1;
  endtask

  // beats first to last-1, returning the first beat not accepted
  task automatic play(input int first, input int last, input bit presented, output int next);
    int index;
    int idle;
    index = first;
    stop_at_boundary = 0;
    while (index < last && !stop_now) begin
      if (!(presented && index == first)) begin
        idle = int'(beat[index][287:272]);
        if (gap_percent > 0 && random_below(100) < gap_percent)
          idle += 1 + random_below(gap_limit);
        if (idle > 0) begin
          tvalid = 1'b0;
          repeat (idle)
            step();
        end
        present(index);
      end
      step();
      while (!accept_q && !stop_now)
        step();
      if (accept_q) begin
        accepted++;
        index++;
        if (stop_at_boundary && tlast)
          break;
      end
    end
    if (!stop_now)
      tvalid = 1'b0;
    next = index;
  endtask

  task automatic play_all();
    int next;
    play(0, beats, 1'b0, next);
  endtask

endmodule
