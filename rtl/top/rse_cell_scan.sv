// Cell scans: first slots and largest-first order

module rse_cell_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         begin_run,
  input  logic [767:0] counts,
  input  logic [7:0]   cell_total,
  input  logic [3:0]   grid_x,
  input  logic [3:0]   grid_y,
  output logic [703:0] pair_first,
  output logic         starts_done,
  output logic         item_valid,
  input  logic         item_ready,
  output logic [2:0]   item_x,
  output logic [2:0]   item_y,
  output logic [2:0]   item_z,
  output logic         item_batch,
  output logic         exhausted
);

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_PREFIX,
    SCAN_CHOOSE,
    SCAN_ORDER,
    SCAN_FINISHED
  } scan_phase_t;

  scan_phase_t phase;
  logic [5:0]  size;
  logic [32:0] present;

  // Stage A, the cells two at a time
  logic       fetch_active;
  logic [5:0] fetch_pair;
  logic [2:0] fetch_x;
  logic [2:0] fetch_y;
  logic [2:0] fetch_z;
  logic [5:0] fetch_last;
  logic       fetch;
  logic [5:0] even_count;
  logic [5:0] odd_count;
  logic [7:0] even_cell;
  logic [2:0] odd_x;
  logic [2:0] odd_y;
  logic [2:0] odd_z;
  logic [2:0] next_x;
  logic [2:0] next_y;
  logic [2:0] next_z;

  // Stage A2, counts of the pair
  logic       fetched_valid;
  logic       fetched_last;
  logic [5:0] fetched_even_count;
  logic [5:0] fetched_odd_count;
  logic [1:0] fetched_inside;
  logic [2:0] fetched_even_x;
  logic [2:0] fetched_even_y;
  logic [2:0] fetched_even_z;
  logic [2:0] fetched_odd_x;
  logic [2:0] fetched_odd_y;
  logic [2:0] fetched_odd_z;
  logic       fetched_free;

  // Stage B, one pair of cells
  logic       pair_valid;
  logic       pair_last;
  logic [5:0] pair_even_count;
  logic [5:0] pair_odd_count;
  logic [1:0] pair_want;
  logic [1:0] pair_inside;
  logic [2:0] pair_even_x;
  logic [2:0] pair_even_y;
  logic [2:0] pair_even_z;
  logic [2:0] pair_odd_x;
  logic [2:0] pair_odd_y;
  logic [2:0] pair_odd_z;
  logic       pair_batch;
  logic       pair_accept;
  logic       pair_done;
  logic [11:0] total;

  assign even_count = counts[12 * fetch_pair +: 6];
  assign odd_count = counts[12 * fetch_pair + 6 +: 6];
  assign even_cell = {1'b0, fetch_pair, 1'b0};
  assign fetch_last = (phase == SCAN_PREFIX) ? 6'd63 : 6'((cell_total - 8'd1) >> 1);
  assign pair_accept = !pair_valid || (pair_want == 2'b00);
  assign fetched_free = !fetched_valid || pair_accept;
  assign fetch = fetch_active && fetched_free;
  assign pair_done = pair_valid && (pair_want == 2'b00);

  // Step the coordinates, which wrap at most once because the grid is at least 3 wide
  always_comb begin
    if (4'(fetch_x) + 4'd1 == grid_x) begin
      odd_x = 3'd0;
      odd_y = (4'(fetch_y) + 4'd1 == grid_y) ? 3'd0 : fetch_y + 3'd1;
      odd_z = (4'(fetch_y) + 4'd1 == grid_y) ? fetch_z + 3'd1 : fetch_z;
    end else begin
      odd_x = fetch_x + 3'd1;
      odd_y = fetch_y;
      odd_z = fetch_z;
    end
    if (4'(fetch_x) + 4'd2 >= grid_x) begin
      next_x = 3'(4'(fetch_x) + 4'd2 - grid_x);
      next_y = (4'(fetch_y) + 4'd1 == grid_y) ? 3'd0 : fetch_y + 3'd1;
      next_z = (4'(fetch_y) + 4'd1 == grid_y) ? fetch_z + 3'd1 : fetch_z;
    end else begin
      next_x = fetch_x + 3'd2;
      next_y = fetch_y;
      next_z = fetch_z;
    end
  end

  // Find the highest size left
  logic [5:0] highest;
  logic       any_present;

  always_comb begin
    highest = '0;
    any_present = 1'b0;
    for (int s = 1; s <= 32; s++) begin
      if (present[s]) begin
        highest = 6'(s);
        any_present = 1'b1;
      end
    end
  end

  // Sequence the passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= SCAN_IDLE;
      fetch_active <= 1'b0;
      starts_done <= 1'b0;
    end else if (begin_run) begin
      phase <= SCAN_PREFIX;
      fetch_active <= 1'b1;
      fetch_pair <= '0;
      fetch_x <= '0;
      fetch_y <= '0;
      fetch_z <= '0;
      starts_done <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_pair <= fetch_pair + 6'd1;
        fetch_x <= next_x;
        fetch_y <= next_y;
        fetch_z <= next_z;
        if (fetch_pair == fetch_last) begin
          fetch_active <= 1'b0;
        end
      end
      if (pair_done && pair_last) begin
        if (phase == SCAN_PREFIX) begin
          starts_done <= 1'b1;
        end
        phase <= SCAN_CHOOSE;
      end
      if (phase == SCAN_CHOOSE) begin
        if (any_present) begin
          phase <= SCAN_ORDER;
          fetch_active <= 1'b1;
          fetch_pair <= '0;
          fetch_x <= '0;
          fetch_y <= '0;
          fetch_z <= '0;
        end else begin
          phase <= SCAN_FINISHED;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SCAN_CHOOSE) begin
      size <= highest;
    end
  end

  // Mark the sizes in the grid and clear each as its pass ends
  always_ff @(posedge clk) begin
    if (!rst_n || begin_run) begin
      present <= '0;
    end else if ((phase == SCAN_PREFIX) && pair_valid) begin
      for (int s = 1; s <= 32; s++) begin
        if ((6'(s) == pair_even_count) && pair_inside[0]) begin
          present[s] <= 1'b1;
        end
        if ((6'(s) == pair_odd_count) && pair_inside[1]) begin
          present[s] <= 1'b1;
        end
      end
    end else if ((phase == SCAN_ORDER) && pair_done && pair_last) begin
      present[size] <= 1'b0;
    end
  end

  // Register the counts so that the compare with the size starts from flops
  always_ff @(posedge clk) begin
    if (!rst_n || begin_run) begin
      fetched_valid <= 1'b0;
    end else if (fetched_free) begin
      fetched_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetched_last <= (fetch_pair == fetch_last);
      fetched_inside[0] <= (even_cell < cell_total);
      fetched_inside[1] <= (even_cell + 8'd1 < cell_total);
      fetched_even_count <= even_count;
      fetched_odd_count <= odd_count;
      fetched_even_x <= fetch_x;
      fetched_even_y <= fetch_y;
      fetched_even_z <= fetch_z;
      fetched_odd_x <= odd_x;
      fetched_odd_y <= odd_y;
      fetched_odd_z <= odd_z;
    end
  end

  // Load stage B and drop each cell once its last batch is out
  logic emit;
  logic last_batch;

  assign emit = pair_valid && (pair_want != 2'b00) && !item_valid;
  assign last_batch = pair_batch || (size <= 6'd16);

  always_ff @(posedge clk) begin
    if (!rst_n || begin_run) begin
      pair_valid <= 1'b0;
      pair_want <= '0;
    end else if (pair_accept) begin
      pair_valid <= fetched_valid;
      pair_want[0] <= fetched_valid && (phase == SCAN_ORDER) && fetched_inside[0] && (fetched_even_count == size);
      pair_want[1] <= fetched_valid && (phase == SCAN_ORDER) && fetched_inside[1] && (fetched_odd_count == size);
    end else if (emit && last_batch) begin
      if (pair_want[0]) begin
        pair_want[0] <= 1'b0;
      end else begin
        pair_want[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_accept && fetched_valid) begin
      pair_last <= fetched_last;
      pair_inside <= fetched_inside;
      pair_even_count <= fetched_even_count;
      pair_odd_count <= fetched_odd_count;
      pair_even_x <= fetched_even_x;
      pair_even_y <= fetched_even_y;
      pair_even_z <= fetched_even_z;
      pair_odd_x <= fetched_odd_x;
      pair_odd_y <= fetched_odd_y;
      pair_odd_z <= fetched_odd_z;
    end
  end

  // Shift the running sum into the table, one pair of cells a step
  always_ff @(posedge clk) begin
    if (begin_run) begin
      total <= '0;
    end else if ((phase == SCAN_PREFIX) && pair_valid) begin
      total <= total + 12'(pair_even_count) + 12'(pair_odd_count);
      pair_first <= {total[10:0], pair_first[703:11]};
    end
  end

  // Emit one item for each home batch, into an empty output only
  always_ff @(posedge clk) begin
    if (!rst_n || begin_run) begin
      item_valid <= 1'b0;
      pair_batch <= 1'b0;
    end else if (emit) begin
      item_valid <= 1'b1;
      pair_batch <= !last_batch;
    end else if (item_ready) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      item_batch <= pair_batch;
      if (pair_want[0]) begin
        item_x <= pair_even_x;
        item_y <= pair_even_y;
        item_z <= pair_even_z;
      end else begin
        item_x <= pair_odd_x;
        item_y <= pair_odd_y;
        item_z <= pair_odd_z;
      end
    end
  end

  // Flag the end of the order
  always_ff @(posedge clk) begin
    if (!rst_n || begin_run) begin
      exhausted <= 1'b0;
    end else begin
      exhausted <= (phase == SCAN_FINISHED) && !item_valid;
    end
  end

endmodule
