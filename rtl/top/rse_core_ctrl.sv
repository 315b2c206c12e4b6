// Core run control

module rse_core_ctrl #(
  parameter int TILES = rse_pkg::TILES
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          start_req,
  output logic          start_ack,
  output logic          start_taken,
  output logic          ready,
  output logic          busy,
  output logic          done_req,
  input  logic          done_ack,

  input  logic [3:0]    cfg_nx,
  input  logic [3:0]    cfg_ny,
  input  logic [3:0]    cfg_nz,
  input  logic [31:0]   cfg_cutoff_sq,
  input  logic [15:0]   cfg_alpha,
  input  logic [15:0]   cfg_ewald_k,
  input  logic [1023:0] cfg_counts,

  output logic          run_start,
  output logic [3:0]    run_nx,
  output logic [3:0]    run_ny,
  output logic [3:0]    run_nz,
  output logic [767:0]  run_counts,
  output logic [31:0]   run_cutoff_sq,
  output logic [15:0]   run_alpha,
  output logic [15:0]   run_ewald_k,
  output logic          returns_enable,

  input  logic          seq_done,
  input  logic          net_empty,
  input  logic [TILES-1:0] tile_idle,
  input  logic [7:0]    bank_idle,
  input  logic [31:0]   pair_count,
  output logic [31:0]   pairs,
  output logic [31:0]   cycles,

  output logic          load_enable,
  output logic          clear_valid,
  output logic [7:0]    clear_addr,

  output logic          unload_start,
  output logic [11:0]   unload_total,
  input  logic          unload_done
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    CHECK,
    RUN,
    UNLOAD,
    FINISH
  } state_t;

  state_t state;

  logic [5:0]  walk_index;
  logic        word_valid;
  logic [3:0]  word_inside;
  logic [31:0] word_value;
  logic        cells_valid;
  logic [23:0] cells;
  logic [7:0]  cells_sum;
  logic        cells_over;
  logic        check_done;
  logic [7:0]  plane_cells;
  logic [9:0]  cell_limit;
  logic [12:0] atom_total;
  logic        count_over;
  logic        grid_ok;
  logic        config_ok;

  logic        seq_done_seen;
  logic        net_empty_seen;
  logic        tiles_idle_seen;
  logic        banks_idle_seen;
  logic        compute_end;

  logic [8:0]  clear_count;

  logic        take;

  assign ready = state == IDLE || state == CHECK;
  assign take = state == CHECK && start_req && check_done && config_ok;

  // Register the load enable, which falls in time because IDLE is left
  // only on a request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_enable <= 1'b0;
    end else begin
      load_enable <= state == IDLE && !start_req;
    end
  end

  // Step the run sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else begin
      case (state)
        CLEAR: begin
          if (clear_count[8]) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start_req && !start_ack) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!start_req) begin
            state <= IDLE;
          end else if (check_done) begin
            state <= config_ok ? RUN : IDLE;
          end
        end
        RUN: begin
          if (compute_end) begin
            state <= UNLOAD;
          end
        end
        UNLOAD: begin
          if (unload_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (done_ack) begin
            state <= IDLE;
          end
        end
        default: state <= CLEAR;
      endcase
    end
  end

  // Sweep the force banks once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (state == CLEAR && !clear_count[8]) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= state == CLEAR && !clear_count[8];
    end
  end

  always_ff @(posedge clk) begin
    clear_addr <= clear_count[7:0];
  end

  // Answer the start request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
      start_taken <= 1'b0;
    end else if (start_ack) begin
      if (!start_req) begin
        start_ack <= 1'b0;
      end
    end else if (state == CHECK && start_req && check_done) begin
      start_ack <= 1'b1;
      start_taken <= config_ok;
    end else if (start_req && state != IDLE && state != CHECK) begin
      start_ack <= 1'b1;
      start_taken <= 1'b0;
    end
  end

  // Walk the count words
  always_ff @(posedge clk) begin
    if (state != CHECK) begin
      walk_index <= '0;
    end else if (!check_done) begin
      walk_index <= walk_index + 6'd1;
    end
  end

  assign check_done = walk_index == 6'd35;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      cells_valid <= 1'b0;
    end else begin
      word_valid <= state == CHECK && !walk_index[5];
      cells_valid <= word_valid;
    end
  end

  // Compare the cell numbers with the grid size beside the word select
  always_ff @(posedge clk) begin
    word_value <= cfg_counts[32 * walk_index[4:0] +: 32];
    for (int k = 0; k < 4; k++) begin
      word_inside[k] <= {3'd0, walk_index[4:0], 2'(k)} < cell_limit;
    end
  end

  // Form the cell count in two steps, long before a request can arrive
  always_ff @(posedge clk) begin
    plane_cells <= cfg_nx * cfg_ny;
    cell_limit <= plane_cells * {6'd0, cfg_nz};
    grid_ok <= cfg_nx >= 4'd3 && cfg_nx <= 4'd8
            && cfg_ny >= 4'd3 && cfg_ny <= 4'd8
            && cfg_nz >= 4'd3 && cfg_nz <= 4'd8;
  end

  // Check four cells a cycle
  logic [23:0] word_cells;
  logic        word_over;

  logic [7:0]  word_sum;

  always_comb begin
    word_cells = '0;
    word_sum = '0;
    word_over = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (word_inside[k]) begin
        word_cells[6*k +: 6] = word_value[8*k +: 6];
        word_sum = word_sum + {2'd0, word_value[8*k +: 6]};
        word_over = word_over || word_value[8*k +: 8] > 8'd32;
      end
    end
  end

  always_ff @(posedge clk) begin
    cells <= word_cells;
    cells_sum <= word_sum;
    cells_over <= word_over;
  end

  always_ff @(posedge clk) begin
    if (state != CHECK) begin
      atom_total <= '0;
      count_over <= 1'b0;
    end else if (cells_valid) begin
      atom_total <= atom_total + {5'd0, cells_sum};
      count_over <= count_over || cells_over;
    end
  end

  always_ff @(posedge clk) begin
    config_ok <= grid_ok && cell_limit <= 10'd128 && !count_over && atom_total <= 13'd2048;
  end

  // Gate the copy clock
  logic copy_clk;

  rse_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (cells_valid),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  // Shift in the run copy
  always_ff @(posedge copy_clk) begin
    run_counts <= {cells, run_counts[767:24]};
    run_nx <= cfg_nx;
    run_ny <= cfg_ny;
    run_nz <= cfg_nz;
    run_cutoff_sq <= cfg_cutoff_sq;
    run_alpha <= cfg_alpha;
    run_ewald_k <= cfg_ewald_k;
    unload_total <= atom_total[11:0] + {4'd0, cells_sum};
  end

  // Start the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      returns_enable <= 1'b0;
    end else begin
      run_start <= take;
      returns_enable <= take || (state == RUN && !compute_end);
    end
  end

  // Register the status snapshot
  always_ff @(posedge clk) begin
    seq_done_seen <= seq_done;
    net_empty_seen <= net_empty;
    tiles_idle_seen <= &tile_idle;
    banks_idle_seen <= &bank_idle;
  end

  // Ignore the first cycles of a run, while seq_done still shows the last one
  assign compute_end = seq_done_seen && net_empty_seen && tiles_idle_seen && banks_idle_seen
                    && cycles[31:2] != '0;

  // Count cycles
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      cycles <= '0;
    end else if (state == RUN) begin
      cycles <= cycles + 32'd1;
    end
  end

  // Copy the pair count. The sequencer clears its count on run_start, so
  // in that cycle it still shows the last run and is not copied.
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      pairs <= '0;
    end else if (state == RUN && !run_start) begin
      pairs <= pair_count;
    end
  end

  // Start the unload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_start <= 1'b0;
    end else begin
      unload_start <= state == RUN && compute_end;
    end
  end

  assign busy = state == RUN || state == UNLOAD;
  assign done_req = state == FINISH;

endmodule
