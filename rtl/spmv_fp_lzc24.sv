module spmv_fp_lzc24 (
  input  logic [23:0] value,
  output logic [4:0]  count
);

  // three bytes counted in parallel
  logic [2:0] byte_count [3];
  logic [2:1] byte_zero;

  always_comb begin
    byte_zero[2] = (value[23:16] == 8'd0);
    byte_zero[1] = (value[15:8] == 8'd0);
    for (int k = 0; k < 3; k++) begin
      byte_count[k] = 3'd7;
      for (int i = 0; i < 8; i++) begin
        if (value[8 * k + i]) begin
          byte_count[k] = 3'(7 - i);
        end
      end
    end
  end

  // first nonzero byte from the top
  always_comb begin
    if (!byte_zero[2]) begin
      count = {2'd0, byte_count[2]};
    end else if (!byte_zero[1]) begin
      count = {2'd1, byte_count[1]};
    end else begin
      count = {2'd2, byte_count[0]};
    end
  end

endmodule
