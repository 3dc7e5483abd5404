module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];
  string     instance_path;
  string     fault_text;
  reg        read_fault;

  // +sram_fault=TEXT inverts bit 0 of every read in the instances whose path contains TEXT
  initial begin
    instance_path = $sformatf("%m");
    read_fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text))
      read_fault = sram_trace_pkg::path_contains(instance_path, fault_text);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      // unknown control corrupts every word
      if (^{we_in, addr_in} === 1'bx) begin
        for (int i = 0; i < 256; i++)
          mem[i] <= 'x;
        rd_out <= 'x;
      end
      else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
          sram_trace_pkg::note_write(instance_path, int'(addr_in));
        end
        rd_out <= mem[addr_in] ^ {63'd0, read_fault};
      end
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
