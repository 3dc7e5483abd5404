`timescale 1ns/1ps

module spmv_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import spmv_tb_pkg::*;

  localparam real HOLD_NS = 0.5;
  localparam int TIMEOUT_CYCLES = 4000;

  bit busy = 0;
  bit abandon = 0;
  int tickets = 0;
  int serving = 0;
  int last_waits = 0;
  int edges_since_reset = 0;

  logic        done_q;
  logic [31:0] rdata_q;
  logic        error_q;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  always @(posedge pclk) begin
    done_q <= psel && penable && (pready === 1'b1);
    rdata_q <= prdata;
    error_q <= pslverr;
  end

  // pready low in reset and for the two edges the pclk synchronizer takes to release
  always @(posedge pclk) begin
    if (!presetn)
      edges_since_reset <= 0;
    else if (edges_since_reset < 1000)
      edges_since_reset <= edges_since_reset + 1;
    if (!presetn && pready !== 1'b0)
      fail("apb_pready is not low while presetn is low");
    if (presetn && edges_since_reset < 2 && pready !== 1'b0)
      fail($sformatf("apb_pready high %0d pclk edges after presetn was released", edges_since_reset + 1));
    if (presetn && edges_since_reset >= 2 && psel && penable && $isunknown(pready))
      fail("apb_pready unknown in an access phase");
    if (presetn && psel && penable && pready === 1'b1 && $isunknown(pslverr))
      fail("apb_pslverr unknown at the end of a transfer");
    if (presetn && psel && penable && pready === 1'b1 && !pwrite && !pslverr && $isunknown(prdata))
      fail($sformatf("apb_prdata unknown reading 0x%03h", paddr));
  end

  always @(negedge presetn) begin
    #(HOLD_NS);
    if (pready !== 1'b0)
      fail("apb_pready still high after presetn was asserted");
  end

  function automatic bit mapped(input logic [11:0] address);
    return address[11:2] <= REG_PERF_CYCLES[11:2];
  endfunction

  function automatic bit read_only(input logic [11:0] address);
    logic [11:0] offset;
    offset = {address[11:2], 2'b00};
    return offset == REG_ID || offset == REG_CONFIG || offset == REG_STATUS || offset == REG_BIST_STATUS
           || offset == REG_BIST_FAIL0 || offset == REG_BIST_FAIL1 || offset == REG_PERF_ROWS
           || offset == REG_PERF_CYCLES;
  endfunction

  // writes of a nonzero value to these cross to the clk domain and wait for its acknowledge
  function automatic bit crossing(input logic [11:0] address, input logic [31:0] data);
    logic [11:0] offset;
    offset = {address[11:2], 2'b00};
    return data != 32'd0 && (offset == REG_ERROR || offset == REG_BIST_CTRL || offset == REG_PERF_CTRL);
  endfunction

  // constants and reserved bits, checked on every read
  function automatic void check_read(input logic [11:0] address, input logic [31:0] data);
    case ({address[11:2], 2'b00})
      REG_ID:
        if (data !== ID_VALUE)
          fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
      REG_CONFIG:
        if (data[31:4] !== 28'h0000027 || data[3:0] < 4'd2 || data[3:0] > 4'd4)
          fail($sformatf("CONFIG reads 0x%08h: ROWS %0d, slices-1 %0d, result credits %0d", data, data[3:0],
                         data[7:4], data[15:8]));
      REG_STATUS:
        if (data[31:18] !== '0)
          fail($sformatf("STATUS reads 0x%08h, reserved bits set", data));
      REG_ERROR:
        if (data[31:3] !== '0)
          fail($sformatf("ERROR reads 0x%08h, reserved bits set", data));
      REG_BIST_CTRL, REG_PERF_CTRL:
        if (data !== '0)
          fail($sformatf("write-only register 0x%03h reads 0x%08h", address, data));
      REG_BIST_STATUS:
        if (data[31:9] !== '0 || data[7:2] !== '0)
          fail($sformatf("BIST_STATUS reads 0x%08h, reserved bits set", data));
      REG_BIST_FAIL1:
        if (data[31:8] !== '0)
          fail($sformatf("BIST_FAIL1 reads 0x%08h, reserved bits set", data));
      default: ;
    endcase
  endfunction

  task automatic step();
    @(posedge pclk);
    #(HOLD_NS);
  endtask

  // one transfer, with its setup phase driven at once or after the next pclk edge
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                          input bit at_once, output logic [31:0] read_data, output bit error,
                          output bit completed);
    int waits;
    int waited;
    int setup_edge;
    int ticket;

    // transfers go in the order they were asked for, so that a polling loop cannot starve another
    ticket = tickets;
    tickets++;
    while (busy || serving != ticket)
      step();
    busy = 1;
    if (!at_once)
      step();
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    step();
    setup_edge = presetn ? edges_since_reset : 0;
    penable = 1'b1;
    waited = 0;
    completed = 1'b0;
    read_data = '0;
    error = 1'b0;
    while (!completed && !abandon) begin
      step();
      waited++;
      if (done_q) begin
        completed = 1'b1;
        read_data = rdata_q;
        error = error_q;
      end
      else if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("APB %s of 0x%03h got no pready in %0d pclk cycles", write ? "write" : "read",
                       address, TIMEOUT_CYCLES));
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    busy = 0;
    serving++;
    waits = waited - 1;
    last_waits = waits;

    // responses that the register map fixes
    if (completed && setup_edge >= 2) begin
      if (!crossing(address, write ? data : 32'd0) && waits != 0)
        fail($sformatf("APB %s of 0x%03h took %0d wait states", write ? "write" : "read", address, waits));
      if (write && crossing(address, data) && address[11:2] != REG_BIST_CTRL[11:2] && waits == 0)
        fail($sformatf("APB write of 0x%08h to 0x%03h completed without waiting for the clk domain", data,
                       address));
    end
    if (completed) begin
      if (!mapped(address) && !error)
        fail($sformatf("APB %s of unmapped address 0x%03h gave no pslverr", write ? "write" : "read", address));
      if (mapped(address) && !write && error)
        fail($sformatf("pslverr reading register 0x%03h", address));
      if (mapped(address) && write && read_only(address) && !error)
        fail($sformatf("write to read-only register 0x%03h gave no pslverr", address));
      if (mapped(address) && !write)
        check_read(address, read_data);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    transfer(address, 1'b0, '0, 1'b0, data, error, completed);
  endtask

  task automatic read_now(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    transfer(address, 1'b0, '0, 1'b1, data, error, completed);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit completed;
    transfer(address, 1'b1, data, 1'b0, ignored, error, completed);
  endtask

  // register accesses that must succeed
  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    read(address, data, error);
    if (error)
      fail($sformatf("pslverr reading register 0x%03h", address));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    write(address, data, error);
    if (error)
      fail($sformatf("pslverr writing 0x%08h to register 0x%03h", data, address));
  endtask

endmodule
