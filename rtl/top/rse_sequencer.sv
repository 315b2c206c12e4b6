// Cell-list sequencer

module rse_sequencer #(
  parameter int TILES = rse_pkg::TILES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run_start,
  input  logic [3:0]        run_nx,
  input  logic [3:0]        run_ny,
  input  logic [3:0]        run_nz,
  input  logic [767:0]      run_counts,
  output logic [TILES-1:0]  request_valid,
  input  logic [TILES-1:0]  request_taken,
  output logic [2*TILES-1:0]  request_kind,
  output logic [4*TILES-1:0]  request_entry,
  output logic [5*TILES-1:0]  request_pairs,
  output logic [11*TILES-1:0] request_slot,
  input  logic [TILES-1:0]  flush_taken,
  output logic              seq_done,
  output logic [31:0]       pair_count
);

  import rse_pkg::*;

  // Capture the grid and its products
  logic [3:0] grid_x;
  logic [3:0] grid_y;
  logic [3:0] grid_z;
  logic [6:0] plane_cells;
  logic [7:0] cell_total;

  always_ff @(posedge clk) begin
    if (run_start) begin
      grid_x <= run_nx;
      grid_y <= run_ny;
      grid_z <= run_nz;
    end
  end

  always_ff @(posedge clk) begin
    plane_cells <= 7'(grid_x * grid_y);
    cell_total <= 8'(plane_cells * grid_z);
  end

  // Start the scans three cycles later, once the products have settled
  logic [2:0] start_delay;
  logic       begin_run;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
      running <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], run_start};
      if (run_start) begin
        running <= 1'b0;
      end else if (begin_run) begin
        running <= 1'b1;
      end
    end
  end

  assign begin_run = start_delay[2];

  // Scan the cells
  logic [703:0] pair_first;
  logic         starts_done;
  logic         item_valid;
  logic         item_ready;
  logic [2:0]   item_x;
  logic [2:0]   item_y;
  logic [2:0]   item_z;
  logic         item_batch;
  logic         exhausted;

  rse_cell_scan u_scan (
    .clk         (clk),
    .rst_n       (rst_n),
    .begin_run   (begin_run),
    .counts      (run_counts),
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

  // Plan the segments
  logic             planner_enable;
  logic [TILES-1:0] segment_free;
  logic [TILES-1:0] segment_write;
  logic [1:0]       segment_kind;
  logic [10:0]      segment_slot;
  logic [5:0]       segment_length;
  logic [4:0]       segment_pairs;
  logic             segment_step;

  assign planner_enable = running && starts_done;

  rse_cell_planner #(
    .TILES (TILES)
  ) u_planner (
    .clk            (clk),
    .rst_n          (rst_n),
    .begin_run      (begin_run),
    .enable         (planner_enable),
    .grid_x         (grid_x),
    .grid_y         (grid_y),
    .grid_z         (grid_z),
    .plane_cells    (plane_cells),
    .pair_first     (pair_first),
    .counts         (run_counts),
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

  // Walk each tile's records
  for (genvar t = 0; t < TILES; t++) begin : g_walker
    rse_tile_walker u_walker (
      .clk            (clk),
      .rst_n          (rst_n),
      .segment_write  (segment_write[t]),
      .segment_kind   (segment_kind),
      .segment_slot   (segment_slot),
      .segment_length (segment_length),
      .segment_pairs  (segment_pairs),
      .segment_step   (segment_step),
      .segment_free   (segment_free[t]),
      .request_valid  (request_valid[t]),
      .request_taken  (request_taken[t]),
      .request_kind   (request_kind[2 * t +: 2]),
      .request_entry  (request_entry[4 * t +: 4]),
      .request_pairs  (request_pairs[5 * t +: 5]),
      .request_slot   (request_slot[11 * t +: 11])
    );
  end

  // Count the pairs, one record a cycle on each half at most
  localparam int HALF = TILES / 2;

  logic [4:0]  taken_pairs [2];
  logic [5:0]  pair_step;
  logic [12:0] count_low;
  logic [19:0] count_high;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      taken_pairs[h] = '0;
      for (int t = h * HALF; t < (h + 1) * HALF; t++) begin
        if (request_taken[t] && (request_kind[2 * t +: 2] == KIND_NEIGHBOR)) begin
          taken_pairs[h] = taken_pairs[h] | request_pairs[5 * t +: 5];
        end
      end
    end
  end

  // Carry into the upper bits one cycle later to keep the adder short
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      pair_step <= '0;
      count_low <= '0;
      count_high <= '0;
    end else begin
      pair_step <= 6'(taken_pairs[0]) + 6'(taken_pairs[1]);
      count_low <= {1'b0, count_low[11:0]} + 13'(pair_step);
      count_high <= count_high + 20'(count_low[12]);
    end
  end

  // Hold the last exact count while a carry has not yet reached the upper
  // bits, because the combined count then reads 4,096 low
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      pair_count <= '0;
    end else if (!count_low[12]) begin
      pair_count <= {count_high, count_low[11:0]};
    end
  end

  // Report done once every tile has taken its flush
  logic [TILES-1:0] flushed;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      flushed <= '0;
      seq_done <= 1'b0;
    end else begin
      flushed <= flushed | flush_taken;
      seq_done <= running && (&flushed);
    end
  end

endmodule
