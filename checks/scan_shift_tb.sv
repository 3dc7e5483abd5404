`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 126;
  localparam int LIMIT = 1024;
  localparam int PATTERN = 96;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream_in [LIMIT + PATTERN];
  logic [CHAINS-1:0] stream_out [LIMIT + PATTERN];
  logic [15:0] length [CHAINS];
  logic [0:0] inverted [CHAINS];
  logic [31:0] state;
  string lengths_file;
  string polarity_file;
  int longest;
  int cycles;
  int failed;

  spmv_engine dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .s_axis_tdata ('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tlast (1'b0),
    .m_axis_tdata (),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast (),
    .m_axis_tid   (),
    .m_axis_tuser (),
    .pclk         (clk),
    .presetn      (1'b1),
    .apb_paddr    ('0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clocks run as the shift clock
  always #5 clk = ~clk;

  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bits[chain] = state[7];
    end
    return bits;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("polarity=%s", polarity_file))
      $fatal(1, "ERROR no +lengths or +polarity file");
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 'x;
    $readmemh(lengths_file, length);
    $readmemh(polarity_file, inverted);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0 || length[chain] >= LIMIT)
        $fatal(1, "ERROR chain %0d has no usable length in %s", chain, lengths_file);
      if (length[chain] > longest)
        longest = length[chain];
    end

    // flush every chain once, then shift a fresh random stream through all of them
    state = 32'h2545f491;
    cycles = 2 * longest + PATTERN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stream_in[cycle % (LIMIT + PATTERN)] = next_bits();
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = stream_in[cycle % (LIMIT + PATTERN)];
      @(posedge clk);
      #1;
      stream_out[cycle % (LIMIT + PATTERN)] = scan_out;
    end

    // the value shifted in at edge k leaves the last flop after edge k + length - 1
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_bad;
      mismatches = 0;
      first_bad = -1;
      for (int cycle = longest; cycle + length[chain] - 1 < cycles; cycle++) begin
        logic expected;
        logic seen;
        expected = stream_in[cycle % (LIMIT + PATTERN)][chain] ^ inverted[chain][0];
        seen = stream_out[(cycle + length[chain] - 1) % (LIMIT + PATTERN)][chain];
        if (seen !== expected) begin
          mismatches++;
          if (first_bad < 0)
            first_bad = cycle;
        end
      end
      if (mismatches == 0)
        $display("CHAIN %0d PASS length %0d", chain, length[chain]);
      else begin
        $display("CHAIN %0d FAIL length %0d, %0d of %0d bits wrong from input cycle %0d", chain, length[chain],
                 mismatches, cycles - longest - length[chain] + 1, first_bad);
        failed++;
      end
    end
    $display("SCAN SHIFT %s %0d chains, %0d failed, %0d shift cycles", failed ? "FAIL" : "PASS", CHAINS, failed, cycles);
    $finish;
  end

endmodule
