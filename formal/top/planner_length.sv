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
  input  logic [TILES-1:0] segment_free
);

  logic             item_ready;
  logic [TILES-1:0] segment_write;
  logic [1:0]       segment_kind;
  logic [10:0]      segment_slot;
  logic [5:0]       segment_length;
  logic [4:0]       segment_pairs;
  logic             segment_step;

  // Configuration of the run
  logic [3:0]   grid_x;
  logic [3:0]   grid_y;
  logic [3:0]   grid_z;
  logic [767:0] counts;
  logic [6:0]   plane_cells;
  logic [9:0]   cells;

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

  // One configuration that the core accepts, held over every run. The proof
  // script makes the grid and the counts constants of free value. The core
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
  logic [6:0] item_cell;
  logic [5:0] item_count;
  logic       item_held;
  logic [9:0] item_word;
  logic [9:0] held_item;

  assign item_cell = 7'(item_x) + 7'(grid_x * item_y) + 7'(plane_cells * item_z);
  assign item_count = counts[6 * item_cell +: 6];
  assign item_word = {item_x, item_y, item_z, item_batch};

  always_ff @(posedge clk) begin
    item_held <= rst_n && !begin_run && item_valid && !item_ready;
    held_item <= item_word;
  end

  always_comb begin
    if (item_valid) begin
      assume (4'(item_x) < grid_x && 4'(item_y) < grid_y && 4'(item_z) < grid_z);
      assume (item_count >= 6'd1);
      assume (!item_batch || item_count > 6'd16);
    end
    if (!first_cycle && item_held) begin
      assume (item_valid && item_word == held_item);
    end
  end

  // A written segment holds 1 to 32 records
  always_comb begin
    if (!first_cycle && segment_write != '0) begin
      assert (segment_length >= 6'd1 && segment_length <= 6'd32);
    end
  end

endmodule
