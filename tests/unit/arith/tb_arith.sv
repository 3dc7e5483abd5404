module tb_arith;

  import spmv_fp_pkg::*;

  localparam int MAX_VECTORS = 1 << 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // vectors
  logic [15:0] mul_a [MAX_VECTORS];
  logic [15:0] mul_b [MAX_VECTORS];
  logic        mul_present [MAX_VECTORS];
  logic [31:0] mul_expect [MAX_VECTORS];
  logic [31:0] add_a [MAX_VECTORS];
  logic [31:0] add_b [MAX_VECTORS];
  logic [31:0] add_expect [MAX_VECTORS];
  logic [31:0] row_p [MAX_VECTORS][4];
  logic [31:0] row_expect [MAX_VECTORS];
  logic        acc_reset [MAX_VECTORS];
  logic        acc_valid [MAX_VECTORS];
  logic [31:0] acc_value [MAX_VECTORS];
  logic        acc_row_end [MAX_VECTORS];
  logic [31:0] acc_expect [MAX_VECTORS];
  int mul_count;
  int add_count;
  int row_count;
  int acc_count;

  function automatic int load(string name);
    int handle;
    int count;
    int fields;
    logic [31:0] word [5];
    string path;

    path = {name, ".hex"};
    if (!$value$plusargs({name, "=%s"}, path)) begin
      path = {name, ".hex"};
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (!$feof(handle)) begin
      if (name == "row") begin
        fields = $fscanf(handle, "%h %h %h %h %h\n", word[0], word[1], word[2], word[3], word[4]);
        if (fields == 5) begin
          row_p[count][0] = word[0];
          row_p[count][1] = word[1];
          row_p[count][2] = word[2];
          row_p[count][3] = word[3];
          row_expect[count] = word[4];
          count++;
        end
      end else if (name == "accum") begin
        fields = $fscanf(handle, "%h %h %h %h %h\n", word[0], word[1], word[2], word[3], word[4]);
        if (fields == 5) begin
          acc_reset[count] = word[0][0];
          acc_valid[count] = word[1][0];
          acc_value[count] = word[2];
          acc_row_end[count] = word[3][0];
          acc_expect[count] = word[4];
          count++;
        end
      end else if (name == "add") begin
        fields = $fscanf(handle, "%h %h %h\n", word[0], word[1], word[2]);
        if (fields == 3) begin
          add_a[count] = word[0];
          add_b[count] = word[1];
          add_expect[count] = word[2];
          count++;
        end
      end else begin
        fields = $fscanf(handle, "%h %h %h %h\n", word[0], word[1], word[2], word[3]);
        if (fields == 4) begin
          mul_a[count] = word[0][15:0];
          mul_b[count] = word[1][15:0];
          mul_present[count] = word[2][0];
          mul_expect[count] = word[3];
          count++;
        end
      end
    end
    $fclose(handle);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    return count;
  endfunction

  // devices under test
  logic [15:0] mul_in_a;
  logic [15:0] mul_in_b;
  logic        mul_in_present;
  logic [31:0] mul_out;
  logic [31:0] add_in_a;
  logic [31:0] add_in_b;
  logic [31:0] add_out;
  logic [31:0] row_in [4];
  logic [31:0] row_out;
  logic        acc_in_valid;
  logic [31:0] acc_in_value;
  logic        acc_in_row_end;
  logic        acc_out_valid;
  logic [31:0] acc_out_value;

  spmv_bf16_mul u_mul (
    .clk     (clk),
    .a       (mul_in_a),
    .b       (mul_in_b),
    .present (mul_in_present),
    .product (mul_out)
  );

  spmv_fp32_add u_add (
    .clk (clk),
    .a   (add_in_a),
    .b   (add_in_b),
    .sum (add_out)
  );

  spmv_row_sum u_row (
    .clk (clk),
    .p0  (row_in[0]),
    .p1  (row_in[1]),
    .p2  (row_in[2]),
    .p3  (row_in[3]),
    .sum (row_out)
  );

  spmv_fp32_accum u_acc (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (acc_in_valid),
    .in_value   (acc_in_value),
    .in_row_end (acc_in_row_end),
    .out_valid  (acc_out_valid),
    .out_value  (acc_out_value)
  );

  // drive one vector per cycle and check each result after its latency
  int errors = 0;
  int checks = 0;

  task automatic report(string unit, int index, logic [31:0] got, logic [31:0] wanted);
    checks++;
    if (got !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL %s vector %0d: got %08h expected %08h", unit, index, got, wanted);
      end
    end
  endtask

  initial begin
    int steps;

    mul_count = load("mul");
    add_count = load("add");
    row_count = load("row");
    acc_count = load("accum");
    steps = mul_count;
    if (add_count > steps) begin
      steps = add_count;
    end
    if (row_count > steps) begin
      steps = row_count;
    end
    if (acc_count > steps) begin
      steps = acc_count;
    end

    acc_in_valid = 1'b1;
    acc_in_value = 32'h3f80_0000;
    acc_in_row_end = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // reset must leave no pending result
    if (acc_out_valid !== 1'b0) begin
      $display("FAIL accum out_valid after reset");
      errors++;
    end

    for (int step = 0; step < steps + 2 * ADD_LATENCY + 1; step++) begin
      if (step >= MUL_LATENCY && step - MUL_LATENCY < mul_count) begin
        report("mul", step - MUL_LATENCY, mul_out, mul_expect[step - MUL_LATENCY]);
      end
      if (step >= ADD_LATENCY && step - ADD_LATENCY < add_count) begin
        report("add", step - ADD_LATENCY, add_out, add_expect[step - ADD_LATENCY]);
      end
      if (step >= 2 * ADD_LATENCY && step - 2 * ADD_LATENCY < row_count) begin
        report("row", step - 2 * ADD_LATENCY, row_out, row_expect[step - 2 * ADD_LATENCY]);
      end
      if (step >= 1 && step - 1 < acc_count) begin
        checks++;
        if (acc_out_valid !== (!acc_reset[step - 1] && acc_valid[step - 1] && acc_row_end[step - 1])) begin
          errors++;
          $display("FAIL accum vector %0d: out_valid %b", step - 1, acc_out_valid);
        end else if (acc_out_valid) begin
          report("accum", step - 1, acc_out_value, acc_expect[step - 1]);
        end
      end

      mul_in_a = (step < mul_count) ? mul_a[step] : 16'd0;
      mul_in_b = (step < mul_count) ? mul_b[step] : 16'd0;
      mul_in_present = (step < mul_count) ? mul_present[step] : 1'b0;
      add_in_a = (step < add_count) ? add_a[step] : 32'd0;
      add_in_b = (step < add_count) ? add_b[step] : 32'd0;
      for (int i = 0; i < 4; i++) begin
        row_in[i] = (step < row_count) ? row_p[step][i] : 32'd0;
      end
      acc_in_valid = (step < acc_count) ? acc_valid[step] : 1'b0;
      acc_in_value = (step < acc_count) ? acc_value[step] : 32'd0;
      acc_in_row_end = (step < acc_count) ? acc_row_end[step] : 1'b0;
      rst_n = (step < acc_count) ? !acc_reset[step] : 1'b1;

      @(posedge clk);
      #1;
    end

    $display("mul %0d add %0d row %0d accum %0d vectors, %0d checks, %0d errors", mul_count, add_count, row_count,
             acc_count, checks, errors);
    if (errors != 0) begin
      $fatal(1, "arithmetic unit test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
