module spmv_bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       quiet,
  output logic       hold,
  output logic       busy,
  output logic       done,
  output logic       bist_en,
  output logic       bist_clear,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data
);

  // quiet must be seen on this many edges in a row before the first access
  localparam int SETTLE_CYCLES = 8;

  // The last access needs about nine edges to reach the top's copy of the fail flags (up to three
  // broadcast stages, slice input register, macro, compare, slice output register, two top registers).
  // Sixteen leaves seven cycles of margin.
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [1:0] {
    IDLE,
    STOP,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       op_we;
  logic       op_data;
  logic       op_last;
  logic       descending;

  // march c- elements
  always_comb begin
    op_we = phase;
    op_last = phase;
    descending = (element == 3'd3) || (element == 3'd4);
    case (element)
      3'd0: begin
        op_we = 1'b1;
        op_data = 1'b0;
        op_last = 1'b1;
      end
      3'd1, 3'd3: begin
        op_data = phase;
      end
      3'd2, 3'd4: begin
        op_data = ~phase;
      end
      default: begin
        op_we = 1'b0;
        op_data = 1'b0;
        op_last = 1'b1;
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      hold <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end
    else begin
      done <= 1'b0;
      bist_clear <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= STOP;
            wait_count <= '0;
            hold <= 1'b1;
            busy <= 1'b1;
          end
        end

        STOP: begin
          if (!quiet) begin
            wait_count <= '0;
          end
          else if (wait_count == 4'(SETTLE_CYCLES - 1)) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            phase <= 1'b0;
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
          end
          else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        MARCH: begin
          bist_ce <= 1'b1;
          bist_we <= op_we;
          bist_addr <= descending ? ~address : address;
          bist_data <= op_data;
          phase <= ~op_last;
          if (op_last) begin
            address <= address + 8'd1;
            if (address == 8'd255) begin
              element <= element + 3'd1;
            end
          end
          if (op_last && address == 8'd255 && element == 3'd5) begin
            state <= DRAIN;
            wait_count <= '0;
          end
        end

        // bist_en falls right behind the last access, so the functional select is back at the
        // macros long before hold is released
        DRAIN: begin
          bist_en <= 1'b0;
          if (wait_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            hold <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
          end
          else begin
            wait_count <= wait_count + 4'd1;
          end
        end

      endcase
    end
  end

endmodule
