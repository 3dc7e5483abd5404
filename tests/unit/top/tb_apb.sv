`timescale 1ns / 1ps

module tb_apb;
  import spmv_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   failures = 0;

  always #0.5555 clk = ~clk;

  initial begin
    #0.37;
    forever #2.5 pclk = ~pclk;
  end

  // resets as the engine builds them
  logic       rst_clk_n;
  logic       rst_pclk_n;
  logic       core_rst_pclk_n;
  logic [1:0] release_q;
  logic       rst_engine_n;

  spmv_reset_sync u_reset_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_clk_n)
  );

  spmv_reset_sync u_reset_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (1'b0),
    .rst_sync_n (rst_pclk_n)
  );

  spmv_reset_sync u_reset_core_pclk (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_pclk_n)
  );

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      release_q <= 2'b00;
    end
    else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  assign rst_engine_n = rst_clk_n & release_q[1];

  // core side
  logic                   error_req;
  logic [2:0]             error_mask;
  logic                   error_ack;
  logic                   error_clear;
  logic [2:0]             error_clear_mask;
  logic                   perf_req;
  logic [1:0]             perf_cmd;
  logic                   perf_ack;
  logic                   perf_snapshot;
  logic                   perf_clear;
  logic                   bist_req;
  logic                   bist_ack;
  logic                   bist_start;
  logic                   bist_busy;
  logic                   bist_done;
  logic                   bist_hold;
  logic                   bist_finished;
  logic [MACROS-1:0]      bist_result;
  logic [MACROS-1:0]      bist_fail = '0;
  logic [SLICES-1:0][2:0] job_retire = '0;
  logic [31:0]            perf_rows;
  logic [31:0]            perf_cycles;
  logic                   quiet_q;
  logic [2:0]             error_q;
  logic [2:0]             error_set = '0;

  spmv_engine_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_engine_n),
    .error_req        (error_req),
    .error_mask       (error_mask),
    .error_ack        (error_ack),
    .error_clear      (error_clear),
    .error_clear_mask (error_clear_mask),
    .perf_req         (perf_req),
    .perf_cmd         (perf_cmd),
    .perf_ack         (perf_ack),
    .perf_snapshot    (perf_snapshot),
    .perf_clear       (perf_clear),
    .bist_req         (bist_req),
    .bist_ack         (bist_ack),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_finished    (bist_finished),
    .bist_result      (bist_result)
  );

  spmv_engine_perf u_perf (
    .clk        (clk),
    .rst_n      (rst_engine_n),
    .job_retire (job_retire),
    .snapshot   (perf_snapshot),
    .clear      (perf_clear),
    .rows       (perf_rows),
    .cycles     (perf_cycles)
  );

  spmv_bist_ctrl u_bist (
    .clk        (clk),
    .rst_n      (rst_engine_n),
    .start      (bist_start),
    .quiet      (quiet_q),
    .hold       (bist_hold),
    .busy       (bist_busy),
    .done       (bist_done),
    .bist_en    (),
    .bist_clear (),
    .bist_ce    (),
    .bist_we    (),
    .bist_addr  (),
    .bist_data  ()
  );

  // the dispatcher's part: quiet a few cycles after hold, sticky errors
  always_ff @(posedge clk) begin
    if (!rst_engine_n) begin
      quiet_q <= 1'b0;
      error_q <= '0;
    end
    else begin
      quiet_q <= bist_hold;
      error_q <= (error_q & ~(error_clear ? error_clear_mask : 3'b000)) | error_set;
    end
  end

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  spmv_apb u_apb (
    .pclk          (pclk),
    .rst_n         (rst_pclk_n),
    .core_rst_n    (core_rst_pclk_n),
    .apb_paddr     (paddr),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .error_req     (error_req),
    .error_mask    (error_mask),
    .error_ack     (error_ack),
    .perf_req      (perf_req),
    .perf_cmd      (perf_cmd),
    .perf_ack      (perf_ack),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack),
    .running       (8'hA5),
    .pending       (8'h3C),
    .held          (bist_hold),
    .error         (error_q),
    .bist_finished (bist_finished),
    .bist_result   (bist_result),
    .perf_rows     (perf_rows),
    .perf_cycles   (perf_cycles)
  );

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      failures++;
      $display("FAIL %t: %s", $realtime, text);
    end
  endtask

  always @(pready or rst_pclk_n) begin
    check(!(pready && !rst_pclk_n), "pready high while the register file is in reset");
  end

  // apb master; a transfer that presetn cuts returns aborted
  int  last_waits;
  bit  last_error;
  bit  aborted;

  // from the setup phase on, driven at once; a transfer that never gets pready fails
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    aborted = 1'b0;
    @(posedge pclk);
    #0.2;
    penable = 1'b1;
    last_waits = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      last_waits++;
      if (last_waits == 1000) begin
        check(1'b0, $sformatf("no pready for the transfer to %h", address));
        aborted = 1'b1;
        break;
      end
    end
    read_data = prdata;
    last_error = pslverr;
    @(posedge pclk);
    #0.2;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(posedge pclk);
    #0.2;
    access(write, address, data, read_data);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read(address, data);
    check(!last_error && last_waits == 0, $sformatf("%s: read error or wait states", name));
    check(data == value, $sformatf("%s: read %h, expected %h", name, data, value));
  endtask

  task automatic wait_bist(input int limit_cycles);
    logic [31:0] data;
    int          polls = 0;
    do begin
      repeat (100) @(posedge pclk);
      read(REG_BIST_STATUS, data);
      polls++;
    end while (data[1:0] == BIST_BUSY && polls * 100 < limit_cycles);
  endtask

  task automatic run_retirements(input int cycles, input int gap);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #0.1;
      for (int s = 0; s < SLICES; s++) job_retire[s] = (n % gap == 0) ? 3'd4 : 3'd0;
    end
    @(posedge clk);
    #0.1 job_retire = '0;
  endtask

  initial begin
    logic [31:0] data;
    realtime     mark;

    #20;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // identification and map errors
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CONFIG, {16'd0, 8'(spmv_slice_pkg::RES_CREDITS), 4'(SLICES - 1), 4'(spmv_slice_pkg::ROWS)}, "CONFIG");
    expect_read(REG_STATUS, 32'h0001_3CA5, "STATUS");
    read(12'h040, data);
    check(last_error, "unmapped read must fail");
    write(REG_ID, 32'h1);
    check(last_error && last_waits == 0, "write to a read-only register must fail at once");

    // error flags: write one to clear, through the handshake
    @(posedge clk) #0.1 error_set = 3'b101;
    @(posedge clk) #0.1 error_set = 3'b000;
    repeat (3) @(posedge pclk);
    expect_read(REG_ERROR, 32'd5, "ERROR set");
    write(REG_ERROR, 32'd1);
    check(!last_error && last_waits > 0, "ERROR clear must wait for the core");
    expect_read(REG_ERROR, 32'd4, "ERROR after clearing bit 0");
    write(REG_ERROR, 32'd0);
    check(!last_error && last_waits == 0, "ERROR write of zero completes at once");
    write(REG_ERROR, 32'd4);
    expect_read(REG_ERROR, 32'd0, "ERROR after clearing bit 2");

    // performance counters
    run_retirements(50, 5);
    write(REG_PERF_CTRL, 32'd1);
    check(!last_error && last_waits > 0, "PERF snapshot must wait for the core");
    expect_read(REG_PERF_ROWS, 32'd320, "PERF_ROWS");
    expect_read(REG_PERF_CYCLES, 32'd46, "PERF_CYCLES");
    write(REG_PERF_CTRL, 32'd2);
    expect_read(REG_PERF_ROWS, 32'd0, "PERF_ROWS after a clear alone");
    expect_read(REG_PERF_CYCLES, 32'd0, "PERF_CYCLES after a clear alone");
    run_retirements(10, 5);
    write(REG_PERF_CTRL, 32'd3);
    expect_read(REG_PERF_ROWS, 32'd0, "PERF_ROWS after clear");
    run_retirements(1, 1);
    write(REG_PERF_CTRL, 32'd1);
    expect_read(REG_PERF_ROWS, 32'd32, "PERF_ROWS single cycle");
    expect_read(REG_PERF_CYCLES, 32'd1, "PERF_CYCLES single cycle");

    // bist run with two failing macros
    bist_fail[7] = 1'b1;
    bist_fail[38] = 1'b1;
    write(REG_BIST_CTRL, 32'd1);
    check(!last_error, "BIST start");
    expect_read(REG_BIST_STATUS, 32'd1, "BIST busy");
    write(REG_BIST_CTRL, 32'd1);
    check(last_error, "BIST start while busy must fail");
    wait_bist(4000);
    expect_read(REG_BIST_STATUS, 32'h102, "BIST done");
    expect_read(REG_BIST_FAIL0, 32'h0000_0080, "BIST_FAIL0");
    expect_read(REG_BIST_FAIL1, 32'h0000_0040, "BIST_FAIL1");
    bist_fail = '0;

    // core reset alone, short, during a run: aborted, and the run ends
    write(REG_BIST_CTRL, 32'd1);
    repeat (200) @(posedge clk);
    #0.2 rst_n = 1'b0;
    #0.3 rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    expect_read(REG_BIST_STATUS, 32'h3, "BIST aborted by a core reset");
    check(!bist_busy, "BIST must stop on a core reset");

    // a start whose request a core reset cuts: error, and no run after the reset
    fork
      write(REG_BIST_CTRL, 32'd1);
      begin
        wait (bist_req);
        #0.4 rst_n = 1'b0;
        #0.3 rst_n = 1'b1;
      end
    join
    check(last_error, "a start cut by a core reset ends with an error");
    repeat (200) @(posedge clk);
    check(!bist_busy, "a cut start must not run after the reset");
    expect_read(REG_BIST_STATUS, 32'h3, "cut start reads aborted");

    // a write while the core is held in reset waits for it
    rst_n = 1'b0;
    mark = $realtime;
    fork
      write(REG_PERF_CTRL, 32'd2);
      begin
        #300;
        check(u_apb.pready_q == 1'b0, "no write may complete while the core is in reset");
        rst_n = 1'b1;
      end
    join
    check(!last_error && $realtime - mark > 300, "write waits for the core reset to end");

    // access in the first cycle after the core reset ends
    #0.2 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;
    wait (core_rst_pclk_n);
    write(REG_BIST_CTRL, 32'd1);
    check(!last_error, "BIST start right after a core reset");
    wait_bist(4000);
    expect_read(REG_BIST_STATUS, 32'h2, "BIST done after a core reset");

    // apb reset alone during a run: idle, the core run completes unreported
    write(REG_BIST_CTRL, 32'd1);
    fork
      read(REG_ID, data);
      begin
        repeat (2) @(posedge pclk);
        #0.7 presetn = 1'b0;
        #0.05 check(!pready, "pready must fall as presetn asserts");
        #2 presetn = 1'b1;
      end
    join
    check(bist_busy, "the core run goes on through an apb reset");
    // first access after the apb reset ends
    wait (rst_pclk_n);
    expect_read(REG_ID, ID_VALUE, "ID right after presetn");
    expect_read(REG_BIST_STATUS, 32'h0, "BIST idle after presetn");
    wait (!bist_busy);
    repeat (20) @(posedge pclk);
    expect_read(REG_BIST_STATUS, 32'h0, "BIST stays idle after the unreported run");

    // apb reset during a handshake write: pready falls, the core stays sane
    fork
      write(REG_ERROR, 32'd7);
      begin
        wait (error_req);
        #0.3 presetn = 1'b0;
        #0.05 check(!pready, "pready low during presetn");
        #7 presetn = 1'b1;
      end
    join
    check(aborted, "presetn cuts the transfer");
    wait (rst_pclk_n);
    write(REG_ERROR, 32'd7);
    check(!last_error, "ERROR write after presetn");
    write(REG_BIST_CTRL, 32'd1);
    check(!last_error, "BIST start after presetn");
    wait_bist(4000);
    expect_read(REG_BIST_STATUS, 32'h2, "BIST done after presetn");

    // a transfer whose setup phase falls on pclk edge n after presetn rises (0: the last edge
    // with presetn low); pready waits for the synchronizer, and the transfer then completes
    for (int edge_n = 0; edge_n <= 4; edge_n++) begin
      repeat (2) @(posedge pclk);
      #0.2 presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #0.2;
      fork
        begin
          @(posedge pclk);
          #0.1 presetn = 1'b1;
        end
        begin
          repeat (edge_n) @(posedge pclk);
          if (edge_n > 0) begin
            #0.2;
          end
          access(1'b0, REG_ID, 32'd0, data);
        end
      join
      check(!aborted && !last_error && data == ID_VALUE,
            $sformatf("ID read with its setup phase on pclk edge %0d after presetn", edge_n));
      write(REG_PERF_CTRL, 32'd2);
      check(!aborted && !last_error, $sformatf("PERF_CTRL write after the read at edge %0d", edge_n));
    end

    if (failures == 0) begin
      $display("PASS tb_apb");
    end
    else begin
      $display("FAIL tb_apb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_apb: timeout");
    $finish;
  end

endmodule
