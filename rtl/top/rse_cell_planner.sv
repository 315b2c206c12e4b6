// Home batch and neighbor segment planner

module rse_cell_planner #(
  parameter int TILES = rse_pkg::TILES,
  localparam int TILE_W = $clog2(TILES)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              begin_run,
  input  logic              enable,
  input  logic [3:0]        grid_x,
  input  logic [3:0]        grid_y,
  input  logic [3:0]        grid_z,
  input  logic [6:0]        plane_cells,
  input  logic [703:0]      pair_first,
  input  logic [767:0]      counts,
  input  logic              item_valid,
  output logic              item_ready,
  input  logic [2:0]        item_x,
  input  logic [2:0]        item_y,
  input  logic [2:0]        item_z,
  input  logic              item_batch,
  input  logic              exhausted,
  input  logic [TILES-1:0]  segment_free,
  output logic [TILES-1:0]  segment_write,
  output logic [1:0]        segment_kind,
  output logic [10:0]       segment_slot,
  output logic [5:0]        segment_length,
  output logic [4:0]        segment_pairs,
  output logic              segment_step
);

  import rse_pkg::*;

  typedef enum logic [1:0] {
    TILE_IDLE,
    TILE_ACTIVE,
    TILE_FLUSHED
  } tile_state_t;

  // Segment numbers: 0 home atoms, 1 own cell, 2 later batches, 3 to 15 the half shell
  localparam logic [3:0] SEGMENT_HOME = 4'd0;
  localparam logic [3:0] SEGMENT_OWN = 4'd1;
  localparam logic [3:0] SEGMENT_LATER = 4'd2;
  localparam logic [3:0] SEGMENT_LAST = 4'd15;

  // Context of each tile
  tile_state_t state [TILES];
  logic        busy [TILES];
  logic [2:0]  home_x [TILES];
  logic [2:0]  home_y [TILES];
  logic [2:0]  home_z [TILES];
  logic        home_batch [TILES];
  logic [4:0]  home_size [TILES];
  logic [3:0]  next_segment [TILES];
  logic        pick_valid;
  logic [TILES-1:0] pick;

  // Stage 0, pick a tile at most every other cycle
  logic [TILES-1:0] eligible;
  logic [TILES-1:0] grant;
  logic             granted;
  logic [TILES-1:0] idle_tiles;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      idle_tiles[t] = (state[t] == TILE_IDLE);
      eligible[t] = enable && !pick_valid && segment_free[t] && !busy[t]
                    && ((state[t] == TILE_ACTIVE) || (idle_tiles[t] && (item_valid || exhausted)));
    end
  end

  rse_round_robin #(
    .WIDTH (TILES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .grant   (grant),
    .granted (granted)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || begin_run) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    pick <= grant;
  end

  // Read the picked tile's context. The item stays valid over both cycles because only this stage takes it.
  logic              chosen_idle;
  logic [TILE_W-1:0] pick_index;
  logic [2:0]        context_x;
  logic [2:0]        context_y;
  logic [2:0]        context_z;
  logic              context_batch;
  logic [4:0]        context_size;
  logic [3:0]        context_segment;

  always_comb begin
    pick_index = '0;
    context_x = '0;
    context_y = '0;
    context_z = '0;
    context_batch = 1'b0;
    context_size = '0;
    context_segment = '0;
    for (int t = 0; t < TILES; t++) begin
      if (pick[t]) begin
        pick_index = pick_index | TILE_W'(t);
        context_x = context_x | home_x[t];
        context_y = context_y | home_y[t];
        context_z = context_z | home_z[t];
        context_batch = context_batch | home_batch[t];
        context_size = context_size | home_size[t];
        context_segment = context_segment | next_segment[t];
      end
    end
  end

  assign chosen_idle = |(pick & idle_tiles);
  assign item_ready = pick_valid && chosen_idle && item_valid;

  logic              s1_valid;
  logic [TILE_W-1:0] s1_tile;
  logic              s1_flush;
  logic [2:0]        s1_x;
  logic [2:0]        s1_y;
  logic [2:0]        s1_z;
  logic              s1_batch;
  logic [4:0]        s1_size;
  logic [3:0]        s1_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pick_valid && !begin_run;
    end
  end

  always_ff @(posedge clk) begin
    s1_tile <= pick_index;
    s1_flush <= chosen_idle && !item_valid;
    s1_size <= context_size;
    if (chosen_idle) begin
      s1_x <= item_x;
      s1_y <= item_y;
      s1_z <= item_z;
      s1_batch <= item_batch;
      s1_segment <= SEGMENT_HOME;
    end else begin
      s1_x <= context_x;
      s1_y <= context_y;
      s1_z <= context_z;
      s1_batch <= context_batch;
      s1_segment <= context_segment;
    end
  end

  // Stage 1, step to the neighbor cell with periodic wrap
  logic [1:0] offset_x;
  logic [1:0] offset_y;
  logic [1:0] offset_z;

  // Offsets are coded 0 (none), 1 (plus one), 2 (minus one)
  always_comb begin
    case (s1_segment)
      4'd3:    {offset_x, offset_y, offset_z} = {2'd1, 2'd0, 2'd0};
      4'd4:    {offset_x, offset_y, offset_z} = {2'd2, 2'd1, 2'd0};
      4'd5:    {offset_x, offset_y, offset_z} = {2'd0, 2'd1, 2'd0};
      4'd6:    {offset_x, offset_y, offset_z} = {2'd1, 2'd1, 2'd0};
      4'd7:    {offset_x, offset_y, offset_z} = {2'd2, 2'd2, 2'd1};
      4'd8:    {offset_x, offset_y, offset_z} = {2'd0, 2'd2, 2'd1};
      4'd9:    {offset_x, offset_y, offset_z} = {2'd1, 2'd2, 2'd1};
      4'd10:   {offset_x, offset_y, offset_z} = {2'd2, 2'd0, 2'd1};
      4'd11:   {offset_x, offset_y, offset_z} = {2'd0, 2'd0, 2'd1};
      4'd12:   {offset_x, offset_y, offset_z} = {2'd1, 2'd0, 2'd1};
      4'd13:   {offset_x, offset_y, offset_z} = {2'd2, 2'd1, 2'd1};
      4'd14:   {offset_x, offset_y, offset_z} = {2'd0, 2'd1, 2'd1};
      4'd15:   {offset_x, offset_y, offset_z} = {2'd1, 2'd1, 2'd1};
      default: {offset_x, offset_y, offset_z} = {2'd0, 2'd0, 2'd0};
    endcase
  end

  function automatic logic [2:0] wrap_step(input logic [2:0] value, input logic [1:0] offset,
                                           input logic [3:0] size);
    logic [2:0] last;
    last = 3'(size - 4'd1);
    case (offset)
      2'd1:    wrap_step = (value == last) ? 3'd0 : value + 3'd1;
      2'd2:    wrap_step = (value == 3'd0) ? last : value - 3'd1;
      default: wrap_step = value;
    endcase
  endfunction

  logic              s2_valid;
  logic [TILE_W-1:0] s2_tile;
  logic              s2_flush;
  logic [2:0]        s2_x;
  logic [2:0]        s2_y;
  logic [2:0]        s2_z;
  logic              s2_batch;
  logic [4:0]        s2_size;
  logic [3:0]        s2_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !begin_run;
    end
  end

  always_ff @(posedge clk) begin
    s2_tile <= s1_tile;
    s2_flush <= s1_flush;
    s2_x <= wrap_step(s1_x, offset_x, grid_x);
    s2_y <= wrap_step(s1_y, offset_y, grid_y);
    s2_z <= wrap_step(s1_z, offset_z, grid_z);
    s2_batch <= s1_batch;
    s2_size <= s1_size;
    s2_segment <= s1_segment;
  end

  // Stage 2, form the cell index
  logic              s3_valid;
  logic [TILE_W-1:0] s3_tile;
  logic              s3_flush;
  logic [6:0]        s3_cell;
  logic              s3_batch;
  logic [4:0]        s3_size;
  logic [3:0]        s3_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !begin_run;
    end
  end

  always_ff @(posedge clk) begin
    s3_tile <= s2_tile;
    s3_flush <= s2_flush;
    s3_cell <= 7'(s2_x) + 7'(grid_x * s2_y) + 7'(plane_cells * s2_z);
    s3_batch <= s2_batch;
    s3_size <= s2_size;
    s3_segment <= s2_segment;
  end

  // Stage 3, look up the cell's pair
  logic              s4_valid;
  logic [TILE_W-1:0] s4_tile;
  logic              s4_flush;
  logic              s4_odd;
  logic [10:0]       s4_pair_first;
  logic [5:0]        s4_even_count;
  logic [5:0]        s4_odd_count;
  logic              s4_batch;
  logic [4:0]        s4_size;
  logic [3:0]        s4_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !begin_run;
    end
  end

  always_ff @(posedge clk) begin
    s4_tile <= s3_tile;
    s4_flush <= s3_flush;
    s4_odd <= s3_cell[0];
    s4_pair_first <= pair_first[11 * s3_cell[6:1] +: 11];
    s4_even_count <= counts[12 * s3_cell[6:1] +: 6];
    s4_odd_count <= counts[12 * s3_cell[6:1] + 6 +: 6];
    s4_batch <= s3_batch;
    s4_size <= s3_size;
    s4_segment <= s3_segment;
  end

  // Stage 4, select the cell within the pair
  logic              s5_valid;
  logic [TILE_W-1:0] s5_tile;
  logic              s5_flush;
  logic [10:0]       s5_first;
  logic [5:0]        s5_count;
  logic              s5_batch;
  logic [4:0]        s5_size;
  logic [3:0]        s5_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid && !begin_run;
    end
  end

  always_ff @(posedge clk) begin
    s5_tile <= s4_tile;
    s5_flush <= s4_flush;
    s5_first <= s4_odd ? (s4_pair_first + 11'(s4_even_count)) : s4_pair_first;
    s5_count <= s4_odd ? s4_odd_count : s4_even_count;
    s5_batch <= s4_batch;
    s5_size <= s4_size;
    s5_segment <= s4_segment;
  end

  // Stage 5, build the segment
  logic [10:0] batch_first;
  logic [4:0]  batch_size;
  logic        has_later;
  logic [1:0]  next_kind;
  logic [10:0] next_slot;
  logic [5:0]  next_length;
  logic [4:0]  next_pairs;
  logic        next_step;

  assign batch_first = s5_batch ? (s5_first + 11'd16) : s5_first;
  assign has_later = !s5_batch && (s5_count > 6'd16);

  always_comb begin
    if (s5_batch) begin
      batch_size = 5'(s5_count - 6'd16);
    end else if (s5_count > 6'd16) begin
      batch_size = 5'd16;
    end else begin
      batch_size = 5'(s5_count);
    end
  end

  always_comb begin
    next_kind = KIND_NEIGHBOR;
    next_slot = s5_first;
    next_length = s5_count;
    next_pairs = s5_size;
    next_step = 1'b0;
    if (s5_flush) begin
      next_kind = KIND_FLUSH;
      next_slot = '0;
      next_length = 6'd1;
      next_pairs = '0;
    end else if (s5_segment == SEGMENT_HOME) begin
      next_kind = KIND_HOME;
      next_slot = batch_first;
      next_length = 6'(batch_size);
      next_pairs = '0;
    end else if (s5_segment == SEGMENT_OWN) begin
      next_slot = batch_first + 11'd1;
      next_length = 6'(s5_size - 5'd1);
      next_pairs = 5'd1;
      next_step = 1'b1;
    end else if (s5_segment == SEGMENT_LATER) begin
      next_slot = s5_first + 11'd16;
      next_length = has_later ? (s5_count - 6'd16) : 6'd0;
    end
  end

  logic              s6_valid;
  logic [TILE_W-1:0] s6_tile;
  logic              s6_flush;
  logic [3:0]        s6_segment;
  logic [4:0]        s6_batch_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid && !begin_run;
    end
  end

  always_ff @(posedge clk) begin
    s6_tile <= s5_tile;
    s6_flush <= s5_flush;
    s6_segment <= s5_segment;
    s6_batch_size <= batch_size;
    segment_kind <= next_kind;
    segment_slot <= next_slot;
    segment_length <= next_length;
    segment_pairs <= next_pairs;
    segment_step <= next_step;
  end

  // Stage 6, write the walker. An empty segment only moves the context on.
  always_comb begin
    segment_write = '0;
    if (s6_valid && !begin_run && (segment_length != 6'd0)) begin
      segment_write[s6_tile] = 1'b1;
    end
  end

  // Update the contexts at stages 0 and 6
  always_ff @(posedge clk) begin
    if (!rst_n || begin_run) begin
      for (int t = 0; t < TILES; t++) begin
        state[t] <= TILE_IDLE;
        busy[t] <= 1'b0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (grant[t]) begin
          busy[t] <= 1'b1;
        end
        if (pick_valid && pick[t] && chosen_idle && item_valid) begin
          state[t] <= TILE_ACTIVE;
          home_x[t] <= item_x;
          home_y[t] <= item_y;
          home_z[t] <= item_z;
          home_batch[t] <= item_batch;
        end
      end
      if (s6_valid) begin
        busy[s6_tile] <= 1'b0;
        if (s6_flush) begin
          state[s6_tile] <= TILE_FLUSHED;
        end else begin
          next_segment[s6_tile] <= s6_segment + 4'd1;
          if (s6_segment == SEGMENT_HOME) begin
            home_size[s6_tile] <= s6_batch_size;
          end
          if (s6_segment == SEGMENT_LAST) begin
            state[s6_tile] <= TILE_IDLE;
          end
        end
      end
    end
  end

endmodule
