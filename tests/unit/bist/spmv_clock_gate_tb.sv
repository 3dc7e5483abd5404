module spmv_clock_gate_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_enable = 1'b0;
  logic        enable;
  logic        gated_clk;
  logic [15:0] lfsr;
  logic [15:0] count;
  logic [15:0] captured;
  logic [15:0] reference;
  realtime     last_rise;
  int          gated_edges = 0;
  int          expected_edges = 0;
  int          errors = 0;

  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  spmv_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // enable and data both come from flops on clk, as in the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'hace1;
      count <= '0;
    end
    else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      count <= count + 16'd1;
    end
  end

  assign enable = lfsr[0] & rst_n;

  always_ff @(posedge gated_clk)
    captured <= count;

  always_ff @(posedge clk) begin
    if (enable || test_enable) begin
      reference <= count;
      expected_edges <= expected_edges + 1;
    end
  end

  always @(posedge clk)
    last_rise = $realtime;

  always @(posedge gated_clk) begin
    gated_edges++;
    if ($realtime != last_rise) begin
      errors++;
      $display("ERROR %0t gated clock rose away from a clock edge", $realtime);
    end
  end

  always @(negedge clk) begin
    if (rst_n && captured !== reference) begin
      errors++;
      $display("ERROR %0t captured %h, expected %h", $realtime, captured, reference);
    end
  end

  initial begin
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (2000)
      @(negedge clk);
    test_enable = 1'b1;
    repeat (200)
      @(negedge clk);
    test_enable = 1'b0;
    repeat (200)
      @(negedge clk);
    if (gated_edges != expected_edges || gated_edges < 1000) begin
      errors++;
      $display("ERROR %0d gated edges, expected %0d", gated_edges, expected_edges);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
