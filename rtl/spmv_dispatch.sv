module spmv_dispatch
  import spmv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [255:0]      s_axis_tdata,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tlast,
  output logic              s_axis_tready,

  // decoded beat, registered by the column sets
  output logic [255:0]      beat_data,
  output logic [SLICES-1:0] ld_valid,
  output logic [1:0]        ld_kind,
  output logic [7:0]        ld_addr,
  output logic [SLICES-1:0] job_start,
  output logic [7:0]        job_first,
  output logic [8:0]        job_count,
  output logic              job_xbuf,
  input  logic [SLICES-1:0] job_done,

  input  logic              bist_hold,
  output logic              bist_quiet,
  output logic              held,

  output logic [SLICES-1:0] running,
  output logic [SLICES-1:0] pending,
  output logic [2:0]        error,
  input  logic              error_clear,
  input  logic [2:0]        error_clear_mask
);

  // input register
  logic         input_valid_q;
  logic         input_last_q;
  logic [255:0] input_data_q;
  logic         input_free;
  logic         take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end
    else if (input_free) begin
      input_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (input_free) begin
      input_data_q <= s_axis_tdata;
      input_last_q <= s_axis_tlast;
    end
  end

  // header fields
  logic [3:0] opcode;
  logic [7:0] mask;
  logic       xbuf;
  logic [7:0] address;
  logic [8:0] count;

  assign opcode = input_data_q[3:0];
  assign mask = input_data_q[15:8];
  assign xbuf = input_data_q[16];
  assign address = input_data_q[31:24];
  assign count = input_data_q[40:32];

  // command state
  logic       in_packet_q;
  logic       discard_q;
  logic [7:0] mask_q;
  logic [1:0] kind_q;
  logic [7:0] addr_q;
  logic [8:0] left_q;
  logic       data_beat;
  logic       final_beat;

  // job records
  logic [SLICES-1:0] run_valid_q;
  logic [SLICES-1:0] run_xbuf_q;
  logic [SLICES-1:0] pend_valid_q;
  logic [SLICES-1:0] pend_xbuf_q;
  logic [SLICES-1:0] reads_x0;
  logic [SLICES-1:0] reads_x1;

  assign reads_x0 = (run_valid_q & ~run_xbuf_q) | (pend_valid_q & ~pend_xbuf_q);
  assign reads_x1 = (run_valid_q & run_xbuf_q) | (pend_valid_q & pend_xbuf_q);

  // header decode
  logic is_desc;
  logic is_value;
  logic is_x;
  logic is_start;
  logic is_write;
  logic opcode_ok;
  logic field_ok;
  logic header_ok;
  logic length_bad;
  logic hazard;
  logic header;
  logic header_take;
  logic issue;

  assign is_desc = opcode == OP_WRITE_DESC;
  assign is_value = opcode == OP_WRITE_VALUE;
  assign is_x = opcode == OP_WRITE_X;
  assign is_start = opcode == OP_START_JOB;
  assign is_write = is_desc | is_value | is_x;
  assign opcode_ok = is_write | is_start;
  assign field_ok = (mask != 8'd0) & (count != 9'd0) & ~(count[8] & (count[7:0] != 8'd0));
  assign header_ok = opcode_ok & field_ok;
  assign length_bad = is_start ^ input_last_q;

  // the x buffer bit selects late, since the hazard feeds tready
  assign hazard = ((is_desc | is_value) & ((mask & (run_valid_q | pend_valid_q)) != '0))
                | (is_x & (xbuf ? ((mask & reads_x1) != '0) : ((mask & reads_x0) != '0)))
                | (is_start & ((mask & pend_valid_q) != '0));

  // a header waits in the input register while it has a hazard. Bad headers never wait, since
  // nothing of theirs reaches a slice.
  assign header = input_valid_q & ~in_packet_q;
  assign header_take = header & (~header_ok | length_bad | ~hazard);
  assign issue = header_take & header_ok & ~length_bad & is_start;

  // data beats
  logic consume;

  assign data_beat = input_valid_q & in_packet_q & ~discard_q;
  assign final_beat = left_q == 9'd1;
  assign consume = (input_valid_q & in_packet_q) | header_take;

  // stream ready
  logic next_header;

  // a beat is taken only into a free input register, so it moves on at the next edge and every
  // load word lands at a fixed latency. A BIST hold stops the stream before the first beat of the
  // next packet, so a header in the input register always belongs to a packet begun before the
  // hold and is served. tready decodes registered state only, to keep the output path short.
  assign input_free = ~input_valid_q | consume;
  assign next_header = input_valid_q ? input_last_q : ~in_packet_q;
  assign s_axis_tready = rst_n & input_free & ~(bist_hold & next_header);
  assign take = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      discard_q <= 1'b0;
    end
    else if (header_take) begin
      if (header_ok && !length_bad && is_write) begin
        in_packet_q <= 1'b1;
        discard_q <= 1'b0;
      end
      else if (!input_last_q) begin
        in_packet_q <= 1'b1;
        discard_q <= 1'b1;
      end
    end
    else if (input_valid_q && in_packet_q) begin
      if (input_last_q) begin
        in_packet_q <= 1'b0;
      end
      else if (!discard_q && final_beat) begin
        discard_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      mask_q <= mask;
      kind_q <= is_desc ? LD_DESC : is_value ? LD_VALUE : {1'b1, xbuf};
      addr_q <= address;
      left_q <= count;
    end
    else if (data_beat) begin
      addr_q <= addr_q + 8'd1;
      left_q <= left_q - 9'd1;
    end
  end

  // beat to the column sets
  assign beat_data = input_data_q;
  assign ld_valid = data_beat ? mask_q : '0;
  assign ld_kind = kind_q;
  assign ld_addr = addr_q;
  assign job_start = issue ? mask : '0;
  assign job_first = address;
  assign job_count = count;
  assign job_xbuf = xbuf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid_q <= '0;
      run_xbuf_q <= '0;
      pend_valid_q <= '0;
      pend_xbuf_q <= '0;
    end
    else begin
      for (int s = 0; s < SLICES; s++) begin
        if (job_done[s]) begin
          run_valid_q[s] <= pend_valid_q[s] | job_start[s];
          run_xbuf_q[s] <= pend_valid_q[s] ? pend_xbuf_q[s] : xbuf;
          pend_valid_q[s] <= 1'b0;
        end
        else if (job_start[s]) begin
          if (run_valid_q[s]) begin
            pend_valid_q[s] <= 1'b1;
            pend_xbuf_q[s] <= xbuf;
          end
          else begin
            run_valid_q[s] <= 1'b1;
            run_xbuf_q[s] <= xbuf;
          end
        end
      end
    end
  end

  assign running = run_valid_q;
  assign pending = pend_valid_q;

  // sticky errors
  logic [2:0] error_q;
  logic [2:0] error_set;

  assign error_set[ERROR_OPCODE] = header_take & ~opcode_ok;
  assign error_set[ERROR_FIELD] = header_take & opcode_ok & ~field_ok;
  assign error_set[ERROR_LENGTH] = (header_take & header_ok & length_bad)
                                 | (data_beat & (input_last_q ^ final_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end
    else begin
      error_q <= (error_q & ~(error_clear ? error_clear_mask : 3'b000)) | error_set;
    end
  end

  assign error = error_q;

  // bist stop
  logic stopped;
  logic issued_q;
  logic held_q;
  logic quiet_q;

  assign stopped = bist_hold & ~in_packet_q & ~input_valid_q;

  // issued_q covers the beat in the column registers, and the settle time of the BIST controller
  // covers the slice input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
      held_q <= 1'b0;
      quiet_q <= 1'b0;
    end
    else begin
      issued_q <= (ld_valid != '0) | (job_start != '0);
      held_q <= stopped;
      quiet_q <= stopped & ~issued_q & (run_valid_q == '0) & (pend_valid_q == '0);
    end
  end

  assign held = held_q;
  assign bist_quiet = quiet_q;

  // checks begin at the first reset, since the state before it is unknown. The flag feeds
  // assertions only, and takes a plain always because its initial block is a second writer.
  logic reset_seen;
  logic checks_on;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_on = reset_seen & rst_n;

  // record invariants
  always_ff @(posedge clk) begin
    if (checks_on) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!(job_done[s] && !run_valid_q[s]));
        assert (!(job_start[s] && pend_valid_q[s]));
        assert (!(ld_valid[s] && kind_q[1] == 1'b0 && (run_valid_q[s] || pend_valid_q[s])));
        assert (!(ld_valid[s] && kind_q == LD_X0 && reads_x0[s]));
        assert (!(ld_valid[s] && kind_q == LD_X1 && reads_x1[s]));
      end
    end
  end

endmodule
