module spmv_slice_row_issue
  import spmv_slice_pkg::route_t;
#(
  parameter int ROWS = spmv_slice_pkg::ROWS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dense_valid,
  input  logic [255:0]          dense,
  input  logic [15:0]           dense_present,
  input  logic [63:0]           dense_x,
  input  logic                  dense_row_end,
  input  logic                  dense_job_first,
  output logic [ROWS-1:0][63:0] lane_values,
  output logic [ROWS-1:0][3:0]  lane_present,
  output logic [ROWS-1:0][63:0] lane_x,
  output route_t                route,
  output logic                  busy
);

  if (ROWS == 4) begin : g_whole_block

    // the crossbar register feeds the multipliers directly, block row r on lane r
    for (genvar r = 0; r < 4; r++) begin : g_lane
      assign lane_values[r] = dense[64*r +: 64];
      assign lane_present[r] = dense_present[4*r +: 4];
      assign lane_x[r] = dense_x;
      assign route.lane[r] = 2'(r);
    end

    assign route.valid = {4{dense_valid}};
    assign route.row_end = {4{dense_row_end}};
    assign route.with_last = {3{dense_valid}};
    assign route.job_first = dense_valid & dense_job_first;
    assign busy = 1'b0;

  end else begin : g_split_block

    typedef struct packed {
      logic [255:0] values;
      logic [15:0]  present;
      logic [63:0]  x;
      logic         row_end;
      logic         job_first;
    } queued_t;

    // block slots, rows are taken in order across the boundary between two blocks
    // at ROWS = 2 a cycle never takes rows of two blocks, and one slot is enough
    localparam int SLOTS = (ROWS == 3) ? 2 : 1;

    queued_t    slots [SLOTS];
    logic [1:0] filled;
    logic [1:0] pointer;
    queued_t    head;
    queued_t    next;
    logic       head_valid;
    logic       next_valid;
    logic [3:0] available;
    logic [2:0] taken;
    logic       finish;

    if (SLOTS == 2) begin : g_two_slots
      logic write_pointer;
      logic read_pointer;

      always_ff @(posedge clk) begin
        if (dense_valid)
          slots[write_pointer] <= {dense, dense_present, dense_x, dense_row_end, dense_job_first};
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
        end else begin
          if (dense_valid)
            write_pointer <= ~write_pointer;
          if (finish)
            read_pointer <= ~read_pointer;
        end
      end

      assign head = slots[read_pointer];
      assign next = slots[~read_pointer];
      assign next_valid = (filled == 2'd2);
    end else begin : g_one_slot
      always_ff @(posedge clk) begin
        if (dense_valid)
          slots[0] <= {dense, dense_present, dense_x, dense_row_end, dense_job_first};
      end

      assign head = slots[0];
      assign next = slots[0];
      assign next_valid = 1'b0;
    end

    assign head_valid = (filled != 2'd0);
    assign available = head_valid ? (4'd4 - 4'(pointer) + (next_valid ? 4'd4 : 4'd0)) : 4'd0;
    assign taken = (available > 4'(ROWS)) ? 3'(ROWS) : available[2:0];
    assign finish = head_valid & ((3'(pointer) + taken) >= 3'd4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled <= 2'd0;
        pointer <= 2'd0;
      end else begin
        filled <= filled + 2'(dense_valid) - 2'(finish);
        pointer <= pointer + 2'(taken);
      end
    end

    assign busy = head_valid;

    // lane selection
    logic [ROWS-1:0][63:0] select_values;
    logic [ROWS-1:0][3:0]  select_present;
    logic [ROWS-1:0][63:0] select_x;
    route_t                select_route;

    always_comb begin
      for (int i = 0; i < ROWS; i++) begin
        logic [2:0] position;
        queued_t    source;
        position = 3'(pointer) + 3'(i);
        source = position[2] ? next : head;
        select_values[i] = source.values[64*position[1:0] +: 64];
        select_present[i] = source.present[4*position[1:0] +: 4];
        select_x[i] = source.x;
      end
      for (int r = 0; r < 4; r++) begin
        logic [1:0] lane;
        lane = 2'(r) - pointer;
        select_route.lane[r] = lane;
        select_route.valid[r] = (3'(lane) < taken);
        select_route.row_end[r] = (2'(r) >= pointer) ? head.row_end : next.row_end;
      end
      // row 3 always comes from the head block
      for (int r = 0; r < 3; r++)
        select_route.with_last[r] = select_route.valid[r] & select_route.valid[3] & (2'(r) >= pointer);
      select_route.job_first = select_route.valid[3] & head.job_first;
    end

    // row issue register
    always_ff @(posedge clk) begin
      if (!rst_n)
        route.valid <= '0;
      else
        route.valid <= select_route.valid;
    end

    always_ff @(posedge clk) begin
      lane_values <= select_values;
      lane_present <= select_present;
      lane_x <= select_x;
      route.lane <= select_route.lane;
      route.row_end <= select_route.row_end;
      route.with_last <= select_route.with_last;
      route.job_first <= select_route.job_first;
    end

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

    slot_free : assert property (@(posedge clk) disable iff (!checks_on) !dense_valid || finish || filled != 2'(SLOTS));

  end

endmodule
