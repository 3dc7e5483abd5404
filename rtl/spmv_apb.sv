module spmv_apb
  import spmv_pkg::*;
  import spmv_slice_pkg::ROWS;
  import spmv_slice_pkg::RES_CREDITS;
(
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              core_rst_n,

  input  logic [11:0]       apb_paddr,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  output logic              error_req,
  output logic [2:0]        error_mask,
  input  logic              error_ack,
  output logic              perf_req,
  output logic [1:0]        perf_cmd,
  input  logic              perf_ack,
  output logic              bist_req,
  input  logic              bist_ack,

  input  logic [SLICES-1:0] running,
  input  logic [SLICES-1:0] pending,
  input  logic              held,
  input  logic [2:0]        error,
  input  logic              bist_finished,
  input  logic [MACROS-1:0] bist_result,
  input  logic [31:0]       perf_rows,
  input  logic [31:0]       perf_cycles
);

  // status synchronizers, each bit on its own
  localparam int STATUS_BITS = 2 * SLICES + 5;

  logic [STATUS_BITS-1:0] status_raw;
  logic [STATUS_BITS-1:0] status_sync;
  logic [SLICES-1:0]      running_sync;
  logic [SLICES-1:0]      pending_sync;
  logic                   held_sync;
  logic [2:0]             error_sync;
  logic                   finished_sync;

  assign status_raw = {bist_finished, error, held, pending, running};

  for (genvar i = 0; i < STATUS_BITS; i++) begin : g_status
    spmv_sync u_sync (
      .clk (pclk),
      .d   (status_raw[i]),
      .q   (status_sync[i])
    );
  end

  assign {finished_sync, error_sync, held_sync, pending_sync, running_sync} = status_sync;

  // handshakes to the core clock
  logic [2:0] wait_q;
  logic [2:0] hs_done;
  logic [2:0] hs_cut;
  logic [2:0] hs_ack;
  logic [2:0] hs_req;

  localparam int HS_ERROR = 0;
  localparam int HS_BIST = 1;
  localparam int HS_PERF = 2;

  assign hs_ack = {perf_ack, bist_ack, error_ack};
  assign {perf_req, bist_req, error_req} = hs_req;

  for (genvar i = 0; i < 3; i++) begin : g_handshake
    spmv_handshake_src u_src (
      .clk        (pclk),
      .rst_n      (rst_n),
      .peer_rst_n (core_rst_n),
      .start      (wait_q[i]),
      .ack        (hs_ack[i]),
      .req        (hs_req[i]),
      .done       (hs_done[i]),
      .cut        (hs_cut[i])
    );
  end

  // bist state
  logic [1:0]        bist_state_q;
  logic [MACROS-1:0] bist_fail_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      bist_state_q <= BIST_IDLE;
      bist_fail_q <= '0;
    end
    else if (hs_done[HS_BIST]) begin
      bist_state_q <= BIST_BUSY;
      bist_fail_q <= '0;
    end
    else if (hs_cut[HS_BIST]) begin
      bist_state_q <= BIST_ABORTED;
    end
    else if (bist_state_q == BIST_BUSY) begin
      if (!core_rst_n) begin
        bist_state_q <= BIST_ABORTED;
      end
      else if (finished_sync) begin
        bist_state_q <= BIST_DONE;
        bist_fail_q <= bist_result;
      end
    end
  end

  // performance snapshot, taken while the acknowledge holds it
  logic [31:0] perf_rows_q;
  logic [31:0] perf_cycles_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      perf_rows_q <= '0;
      perf_cycles_q <= '0;
    end
    else if (hs_done[HS_PERF]) begin
      perf_rows_q <= perf_rows;
      perf_cycles_q <= perf_cycles;
    end
  end

  // read data
  logic [11:0] offset;
  logic [31:0] read_data;
  logic        mapped;

  assign offset = {apb_paddr[11:2], 2'b00};

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (offset)
      REG_ID:          read_data = ID_VALUE;
      REG_CONFIG:      read_data = {16'd0, 8'(RES_CREDITS), 4'(SLICES - 1), 4'(ROWS)};
      REG_STATUS:      read_data = {14'd0, held_sync, core_rst_n, pending_sync, running_sync};
      REG_ERROR:       read_data = {29'd0, error_sync};
      REG_BIST_CTRL:   read_data = '0;
      REG_BIST_STATUS: read_data = {23'd0, bist_fail_q != '0, 6'd0, bist_state_q};
      REG_BIST_FAIL0:  read_data = bist_fail_q[31:0];
      REG_BIST_FAIL1:  read_data = {24'd0, bist_fail_q[MACROS-1:32]};
      REG_PERF_CTRL:   read_data = '0;
      REG_PERF_ROWS:   read_data = perf_rows_q;
      REG_PERF_CYCLES: read_data = perf_cycles_q;
      default:         mapped = 1'b0;
    endcase
  end

  // transfers
  logic        decode;
  logic        finish;
  logic        cut_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // a transfer is decoded in its setup phase, or in its access phase when the setup fell while the
  // register file was still in reset. That access phase then takes one wait state.
  assign decode = apb_psel & ~pready_q & (wait_q == '0) & ~cut_q;
  assign finish = apb_psel & apb_penable & pready_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      wait_q <= '0;
      cut_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end
    else if (finish) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end
    else if (decode) begin
      pready_q <= 1'b1;
      pslverr_q <= ~mapped;
      prdata_q <= apb_pwrite ? 32'd0 : read_data;
      if (apb_pwrite) begin
        case (offset)
          REG_ERROR: begin
            if (apb_pwdata[2:0] != 3'd0) begin
              wait_q[HS_ERROR] <= 1'b1;
              pready_q <= 1'b0;
            end
          end
          REG_BIST_CTRL: begin
            if (bist_state_q == BIST_BUSY) begin
              pslverr_q <= 1'b1;
            end
            else if (apb_pwdata[0]) begin
              wait_q[HS_BIST] <= 1'b1;
              pready_q <= 1'b0;
            end
          end
          REG_PERF_CTRL: begin
            if (apb_pwdata[1:0] != 2'd0) begin
              wait_q[HS_PERF] <= 1'b1;
              pready_q <= 1'b0;
            end
          end
          default: begin
            pslverr_q <= 1'b1;
          end
        endcase
      end
    end
    else if ((wait_q & hs_done) != '0) begin
      wait_q <= '0;
      pready_q <= 1'b1;
    end
    else if ((wait_q & hs_cut) != '0) begin
      wait_q <= '0;
      cut_q <= 1'b1;
    end
    // a write cut by a core reset ends with an error once the core is out of reset
    else if (cut_q && core_rst_n) begin
      cut_q <= 1'b0;
      pready_q <= 1'b1;
      pslverr_q <= 1'b1;
    end
  end

  // request payloads, held while the request is up
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      error_mask <= '0;
      perf_cmd <= '0;
    end
    else if (decode && apb_pwrite) begin
      if (offset == REG_ERROR && apb_pwdata[2:0] != 3'd0) begin
        error_mask <= apb_pwdata[2:0];
      end
      if (offset == REG_PERF_CTRL && apb_pwdata[1:0] != 2'd0) begin
        perf_cmd <= apb_pwdata[1:0];
      end
    end
  end

  assign apb_pready = pready_q & rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
