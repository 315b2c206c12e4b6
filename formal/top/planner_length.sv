// Segment lengths of the planner

module planner_length
  import rse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             begin_run,
  input  logic             enable,
  input  logic [703:0]     pair_first,
  input  logic             item_valid,
  input  logic [2:0]       item_x,
  input  logic [2:0]       item_y,
  input  logic [2:0]       item_z,
  input  logic             item_batch,
  input  logic             exhausted,
  input  logic [TILES-1:0] segment_free,
  input  logic [3:0]       grid_x,
  input  logic [3:0]       grid_y,
  input  logic [3:0]       grid_z,
  input  logic [767:0]     counts
);

  logic             item_ready;
  logic [TILES-1:0] segment_write;
  logic [1:0]       segment_kind;
  logic [10:0]      segment_slot;
  logic [5:0]       segment_length;
  logic [4:0]       segment_pairs;
  logic             segment_step;

  // Configuration of the run
  logic [6:0] plane_cells;
  logic [9:0] cells;

  rse_cell_planner u_planner (
    .clk            (clk),
    .rst_n          (rst_n),
    .begin_run      (begin_run),
    .enable         (enable),
    .grid_x         (grid_x),
    .grid_y         (grid_y),
    .grid_z         (grid_z),
    .plane_cells    (plane_cells),
    .pair_first     (pair_first),
    .counts         (counts),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item_x         (item_x),
    .item_y         (item_y),
    .item_z         (item_z),
    .item_batch     (item_batch),
    .exhausted      (exhausted),
    .segment_free   (segment_free),
    .segment_write  (segment_write),
    .segment_kind   (segment_kind),
    .segment_slot   (segment_slot),
    .segment_length (segment_length),
    .segment_pairs  (segment_pairs),
    .segment_step   (segment_step)
  );

  // Start from a reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // One configuration that the core accepts, held over every run. The grid
  // and the counts are ports, which the proof script turns into constants of
  // free value. Do not declare them as plain variables, because the reader
  // then ties every use to an undefined value that becomes a separate free
  // input, unrelated to these assumptions. The core
  // refuses a grid side outside 3 to 8, more than 128 cells and a cell of more
  // than 32 atoms, and it copies zero for each cell outside the grid. The
  // sequencer registers the plane size from the grid.
  assign plane_cells = 7'(grid_x * grid_y);
  assign cells = 10'(grid_x * grid_y) * 10'(grid_z);

  always_comb begin
    assume (grid_x >= 4'd3 && grid_x <= 4'd8);
    assume (grid_y >= 4'd3 && grid_y <= 4'd8);
    assume (grid_z >= 4'd3 && grid_z <= 4'd8);
    assume (cells <= 10'd128);
    for (int index = 0; index < 128; index++) begin
      if (10'(index) >= cells) begin
        assume (counts[6 * index +: 6] == 6'd0);
      end
`ifndef NO_COUNT_BOUND
      assume (counts[6 * index +: 6] <= 6'd32);
`endif
    end
  end

  // Items as the cell scan gives them: one home batch of a cell inside the
  // grid that holds atoms, the second batch only of a cell above 16, held
  // until the planner takes it
  logic [9:0] item_cell;
  logic [5:0] item_count;
  logic       item_held;
  logic [9:0] item_word;
  logic [9:0] held_item;

  assign item_cell = 10'(item_x) + 10'(grid_x) * 10'(item_y) + 10'(plane_cells) * 10'(item_z);
  assign item_count = counts[6 * item_cell +: 6];
  assign item_word = {item_x, item_y, item_z, item_batch};

  always_ff @(posedge clk) begin
    item_held <= rst_n && !begin_run && item_valid && !item_ready;
    held_item <= item_word;
  end

  always_comb begin
    if (!first_cycle && item_valid) begin
      assume (4'(item_x) < grid_x && 4'(item_y) < grid_y && 4'(item_z) < grid_z);
`ifndef NO_EMPTY_BOUND
      assume (item_count >= 6'd1);
`endif
      assume (!item_batch || item_count > 6'd16);
    end
    if (!first_cycle && item_held) begin
      assume (item_valid && item_word == held_item);
    end
  end

`ifndef NO_INVARIANTS
  // Pipeline and context invariants, asserted so that induction can close
  function automatic logic [6:0] cell_of(input logic [2:0] x, input logic [2:0] y, input logic [2:0] z);
    return 7'(x) + 7'(grid_x * y) + 7'(plane_cells * z);
  endfunction

  function automatic logic home_fits(input logic [5:0] count, input logic batch);
    return count >= 6'd1 && (!batch || count > 6'd16);
  endfunction

  function automatic logic item_fits(input logic [2:0] x, input logic [2:0] y, input logic [2:0] z,
                                     input logic batch);
    return 4'(x) < grid_x && 4'(y) < grid_y && 4'(z) < grid_z
           && home_fits(counts[6 * cell_of(x, y, z) +: 6], batch);
  endfunction

  logic [TILES-1:0] home_in_flight;
  logic [TILES-1:0] in_flight;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      home_in_flight[t] =
          (u_planner.s1_valid && u_planner.s1_tile == 4'(t) && !u_planner.s1_flush && u_planner.s1_segment == 4'd0)
       || (u_planner.s2_valid && u_planner.s2_tile == 4'(t) && !u_planner.s2_flush && u_planner.s2_segment == 4'd0)
       || (u_planner.s3_valid && u_planner.s3_tile == 4'(t) && !u_planner.s3_flush && u_planner.s3_segment == 4'd0)
       || (u_planner.s4_valid && u_planner.s4_tile == 4'(t) && !u_planner.s4_flush && u_planner.s4_segment == 4'd0)
       || (u_planner.s5_valid && u_planner.s5_tile == 4'(t) && !u_planner.s5_flush && u_planner.s5_segment == 4'd0)
       || (u_planner.s6_valid && u_planner.s6_tile == 4'(t) && !u_planner.s6_flush && u_planner.s6_segment == 4'd0);
      in_flight[t] = (u_planner.pick_valid && u_planner.pick[t])
       || (u_planner.s1_valid && u_planner.s1_tile == 4'(t)) || (u_planner.s2_valid && u_planner.s2_tile == 4'(t))
       || (u_planner.s3_valid && u_planner.s3_tile == 4'(t)) || (u_planner.s4_valid && u_planner.s4_tile == 4'(t))
       || (u_planner.s5_valid && u_planner.s5_tile == 4'(t)) || (u_planner.s6_valid && u_planner.s6_tile == 4'(t));
    end
  end

  always_comb begin
    if (!first_cycle) begin
      assert (!u_planner.pick_valid || (u_planner.pick != 0 && (u_planner.pick & (u_planner.pick - 1'b1)) == 0));
      assert (!u_planner.s1_valid || u_planner.s1_tile < 4'(TILES));
      assert (!u_planner.s2_valid || u_planner.s2_tile < 4'(TILES));
      assert (!u_planner.s3_valid || u_planner.s3_tile < 4'(TILES));
      assert (!u_planner.s4_valid || u_planner.s4_tile < 4'(TILES));
      assert (!u_planner.s5_valid || u_planner.s5_tile < 4'(TILES));
      assert (!u_planner.s6_valid || u_planner.s6_tile < 4'(TILES));
      for (int t = 0; t < TILES; t++) begin
        assert (u_planner.busy[t] == in_flight[t]);
        if (u_planner.state[t] == 2'd1 && !home_in_flight[t]) begin
          assert (u_planner.home_size[t] >= 5'd1 && u_planner.home_size[t] <= 5'd16);
          assert (u_planner.next_segment[t] != 4'd0);
        end
      end

      // Home batches in flight
      if (u_planner.s1_valid && !u_planner.s1_flush && u_planner.s1_segment == 4'd0) begin
        assert (item_fits(u_planner.s1_x, u_planner.s1_y, u_planner.s1_z, u_planner.s1_batch));
      end
      if (u_planner.s2_valid && !u_planner.s2_flush && u_planner.s2_segment == 4'd0) begin
        assert (item_fits(u_planner.s2_x, u_planner.s2_y, u_planner.s2_z, u_planner.s2_batch));
      end
      if (u_planner.s3_valid && !u_planner.s3_flush && u_planner.s3_segment == 4'd0) begin
        assert (10'(u_planner.s3_cell) < cells);
        assert (home_fits(counts[6 * u_planner.s3_cell +: 6], u_planner.s3_batch));
      end
      if (u_planner.s4_valid && !u_planner.s4_flush && u_planner.s4_segment == 4'd0) begin
        assert (home_fits(u_planner.s4_odd ? u_planner.s4_odd_count : u_planner.s4_even_count, u_planner.s4_batch));
      end
      if (u_planner.s5_valid && !u_planner.s5_flush && u_planner.s5_segment == 4'd0) begin
        assert (home_fits(u_planner.s5_count, u_planner.s5_batch));
      end
      if (u_planner.s6_valid && !u_planner.s6_flush && u_planner.s6_segment == 4'd0) begin
        assert (u_planner.s6_batch_size >= 5'd1 && u_planner.s6_batch_size <= 5'd16);
      end

      // Sizes carried by later segments
      if (u_planner.s1_valid && !u_planner.s1_flush && u_planner.s1_segment != 4'd0) begin
        assert (u_planner.s1_size >= 5'd1 && u_planner.s1_size <= 5'd16);
      end
      if (u_planner.s2_valid && !u_planner.s2_flush && u_planner.s2_segment != 4'd0) begin
        assert (u_planner.s2_size >= 5'd1 && u_planner.s2_size <= 5'd16);
      end
      if (u_planner.s3_valid && !u_planner.s3_flush && u_planner.s3_segment != 4'd0) begin
        assert (u_planner.s3_size >= 5'd1 && u_planner.s3_size <= 5'd16);
      end
      if (u_planner.s4_valid && !u_planner.s4_flush && u_planner.s4_segment != 4'd0) begin
        assert (u_planner.s4_size >= 5'd1 && u_planner.s4_size <= 5'd16);
      end
      if (u_planner.s5_valid && !u_planner.s5_flush && u_planner.s5_segment != 4'd0) begin
        assert (u_planner.s5_size >= 5'd1 && u_planner.s5_size <= 5'd16);
      end
    end
  end

`endif

  // A written segment holds 1 to 32 records
  always_comb begin
    if (!first_cycle && segment_write != '0) begin
      assert (segment_length >= 6'd1 && segment_length <= 6'd32);
    end
  end

endmodule
