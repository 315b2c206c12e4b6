// Items of the cell scan

module scan_items (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         begin_run,
  input  logic         item_ready,
  input  logic [3:0]   grid_x,
  input  logic [3:0]   grid_y,
  input  logic [3:0]   grid_z,
  input  logic [767:0] counts
);

  logic [703:0] pair_first;
  logic         starts_done;
  logic         item_valid;
  logic [2:0]   item_x;
  logic [2:0]   item_y;
  logic [2:0]   item_z;
  logic         item_batch;
  logic         exhausted;
  logic [6:0]   plane_cells;
  logic [9:0]   cells;
  logic [7:0]   cell_total;

  assign plane_cells = 7'(grid_x * grid_y);
  assign cells = 10'(grid_x * grid_y) * 10'(grid_z);
  assign cell_total = 8'(cells);

`ifdef SCAN_MUTANT
  rse_cell_scan_mutant u_scan (
`else
  rse_cell_scan u_scan (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .begin_run   (begin_run),
    .counts      (counts),
    .cell_total  (cell_total),
    .grid_x      (grid_x),
    .grid_y      (grid_y),
    .pair_first  (pair_first),
    .starts_done (starts_done),
    .item_valid  (item_valid),
    .item_ready  (item_ready),
    .item_x      (item_x),
    .item_y      (item_y),
    .item_z      (item_z),
    .item_batch  (item_batch),
    .exhausted   (exhausted)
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

  // One configuration that the core accepts, as in the planner proof, with
  // the grid and the counts turned into constants by the proof script. The
  // sequencer registers the cell total from the grid.
  always_comb begin
    assume (grid_x >= 4'd3 && grid_x <= 4'd8);
    assume (grid_y >= 4'd3 && grid_y <= 4'd8);
    assume (grid_z >= 4'd3 && grid_z <= 4'd8);
    assume (cells <= 10'd128);
    for (int index = 0; index < 128; index++) begin
      if (10'(index) >= cells) begin
        assume (counts[6 * index +: 6] == 6'd0);
      end
      assume (counts[6 * index +: 6] <= 6'd32);
    end
  end

  // Cell index and count of a position
  function automatic logic [9:0] cell_of(input logic [2:0] x, input logic [2:0] y, input logic [2:0] z);
    return 10'(x) + 10'(grid_x) * 10'(y) + 10'(plane_cells) * 10'(z);
  endfunction

  function automatic logic in_grid(input logic [2:0] x, input logic [2:0] y, input logic [2:0] z);
    return 4'(x) < grid_x && 4'(y) < grid_y && 4'(z) < grid_z;
  endfunction

  function automatic logic [5:0] count_of(input logic [2:0] x, input logic [2:0] y, input logic [2:0] z);
    return counts[6 * cell_of(x, y, z) +: 6];
  endfunction

  // The item that the planner proof assumes: a cell inside the grid that
  // holds atoms, a second batch only of a cell above 16, held until taken
  logic       item_held;
  logic [9:0] item_word;
  logic [9:0] held_item;

  assign item_word = {item_x, item_y, item_z, item_batch};

  always_ff @(posedge clk) begin
    item_held <= rst_n && !begin_run && item_valid && !item_ready;
    held_item <= item_word;
  end

  always_comb begin
    if (!first_cycle) begin
      if (item_valid) begin
        assert (in_grid(item_x, item_y, item_z));
        assert (count_of(item_x, item_y, item_z) >= 6'd1);
        assert (!item_batch || count_of(item_x, item_y, item_z) > 6'd16);
      end
      if (item_held) begin
        assert (item_valid && item_word == held_item);
      end
    end
  end

`ifndef NO_INVARIANTS
  // Scan invariants, asserted so that induction can close
  localparam logic [2:0] PHASE_CHOOSE = 3'd2;
  localparam logic [2:0] PHASE_ORDER = 3'd3;

  logic [2:0] phase;

  assign phase = 3'(u_scan.phase);

  always_comb begin
    if (!first_cycle) begin
      if (phase == PHASE_ORDER) begin
        assert (u_scan.size >= 6'd1 && u_scan.size <= 6'd32);
      end
      if (phase != PHASE_ORDER) begin
        assert (u_scan.pair_want == 2'b00);
      end
      if (phase == PHASE_CHOOSE) begin
        assert (!u_scan.fetch_active && !u_scan.fetched_valid && !u_scan.pair_valid);
      end
      if (u_scan.fetched_valid && u_scan.fetched_last) begin
        assert (!u_scan.fetch_active);
      end
      if (u_scan.pair_valid && u_scan.pair_last) begin
        assert (!u_scan.fetch_active && !u_scan.fetched_valid);
      end

      // Fetch position of an ordering pass
      if (phase == PHASE_ORDER && u_scan.fetch_active) begin
        assert (4'(u_scan.fetch_x) < grid_x && 4'(u_scan.fetch_y) < grid_y);
        assert (cell_of(u_scan.fetch_x, u_scan.fetch_y, u_scan.fetch_z) == {3'd0, u_scan.fetch_pair, 1'b0});
        assert (u_scan.fetch_pair <= 6'((cell_total - 8'd1) >> 1));
      end

      // Registered pair of an ordering pass
      if (phase == PHASE_ORDER && u_scan.fetched_valid) begin
        if (u_scan.fetched_inside[0]) begin
          assert (in_grid(u_scan.fetched_even_x, u_scan.fetched_even_y, u_scan.fetched_even_z));
          assert (u_scan.fetched_even_count
                  == count_of(u_scan.fetched_even_x, u_scan.fetched_even_y, u_scan.fetched_even_z));
        end
        if (u_scan.fetched_inside[1]) begin
          assert (in_grid(u_scan.fetched_odd_x, u_scan.fetched_odd_y, u_scan.fetched_odd_z));
          assert (u_scan.fetched_odd_count
                  == count_of(u_scan.fetched_odd_x, u_scan.fetched_odd_y, u_scan.fetched_odd_z));
        end
      end

      // Cells still to emit
      if (u_scan.pair_valid && u_scan.pair_want[0]) begin
        assert (in_grid(u_scan.pair_even_x, u_scan.pair_even_y, u_scan.pair_even_z));
        assert (count_of(u_scan.pair_even_x, u_scan.pair_even_y, u_scan.pair_even_z) == u_scan.size);
      end
      if (u_scan.pair_valid && u_scan.pair_want[1]) begin
        assert (in_grid(u_scan.pair_odd_x, u_scan.pair_odd_y, u_scan.pair_odd_z));
        assert (count_of(u_scan.pair_odd_x, u_scan.pair_odd_y, u_scan.pair_odd_z) == u_scan.size);
      end
      if (u_scan.pair_batch) begin
        assert (u_scan.pair_valid && u_scan.pair_want != 2'b00 && u_scan.size > 6'd16);
      end
    end
  end
`endif

endmodule
