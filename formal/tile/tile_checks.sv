// Tile control proofs

module tile_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_capture,
  input logic [31:0] cfg_cutoff_sq,
  input logic [15:0] cfg_alpha,
  input logic [15:0] cfg_ewald_k,
  input logic        atom_valid,
  input logic [1:0]  atom_kind,
  input logic [3:0]  atom_entry,
  input logic [4:0]  atom_pairs,
  input logic [10:0] atom_slot,
  input logic [23:0] atom_x,
  input logic [23:0] atom_y,
  input logic [23:0] atom_z,
  input logic [15:0] atom_q,
  input logic        force_ready
);

  localparam int LATENCY = rse_pkg::PAIR_PIPE_LATENCY;

  logic        atom_ready;
  logic        force_valid;
  logic        idle;
  logic [7:0]  scan_out;
  logic [10:0] force_slot;
  logic [23:0] force_fx;
  logic [23:0] force_fy;
  logic [23:0] force_fz;

  rse_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .cfg_capture   (cfg_capture),
    .cfg_cutoff_sq (cfg_cutoff_sq),
    .cfg_alpha     (cfg_alpha),
    .cfg_ewald_k   (cfg_ewald_k),
    .atom_valid    (atom_valid),
    .atom_ready    (atom_ready),
    .atom_kind     (atom_kind),
    .atom_entry    (atom_entry),
    .atom_pairs    (atom_pairs),
    .atom_slot     (atom_slot),
    .atom_x        (atom_x),
    .atom_y        (atom_y),
    .atom_z        (atom_z),
    .atom_q        (atom_q),
    .force_valid   (force_valid),
    .force_ready   (force_ready),
    .force_slot    (force_slot),
    .force_fx      (force_fx),
    .force_fy      (force_fy),
    .force_fz      (force_fz),
    .idle          (idle)
  );

  // Reset at power-up and every later reset for at least 16 cycles
  logic [4:0] low_cycles = '0;
`ifdef NO_INITIAL_RESET
  logic       armed = 1'b1;
`else
  logic       armed = 1'b0;
`endif

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 5'd31) begin
      low_cycles <= low_cycles + 5'd1;
    end
    if (!rst_n && low_cycles >= 5'd15) begin
      armed <= 1'b1;
    end
  end

  // Records as the interface description allows them
  always_comb begin
    if (!armed) begin
      assume (!rst_n);
    end
    if (rst_n && low_cycles != '0) begin
      assume (low_cycles >= 5'd16);
    end
    if (atom_valid) begin
      assume (atom_kind != 2'd3);
    end
    if (atom_valid && atom_kind == rse_pkg::KIND_NEIGHBOR) begin
      assume (atom_pairs <= 5'd16);
    end
  end

  // Name the control state
  logic [LATENCY-1:0] stage_valid;
  logic [LATENCY-1:0] stage_last;

  assign stage_valid = dut.u_pair_pipe.valid_stage;

  for (genvar k = 0; k < LATENCY; k++) begin : g_stage
    assign stage_last[k] = dut.u_pair_pipe.u_tag_delay.g_stages.stage[k][0];
  end

  logic pair_valid;
  logic pair_last;
  logic last;
  logic pairs_left;
  logic flush_ready;
  logic nbr_pending;
  logic home_pending;
  logic reset_n;

  assign pair_valid = dut.u_pair_issue.pair_valid;
  assign pair_last = dut.u_pair_issue.pair_last;
  assign last = dut.u_pair_issue.last;
  assign pairs_left = dut.u_pair_issue.pairs_left;
  assign flush_ready = dut.u_pair_issue.flush_ready;
  assign nbr_pending = dut.u_force_update.nbr_pending;
  assign home_pending = dut.u_force_update.home_pending;
  assign reset_n = dut.reset_n;

  // Count cycles since the tile's own reset ended
  logic [5:0] since_reset = '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      since_reset <= '0;
    end else if (since_reset != 6'd63) begin
      since_reset <= since_reset + 6'd1;
    end
  end

  // Keep the previous cycle's update and flush state
  logic last_update_before = 1'b0;
  logic flush_ready_before = 1'b0;

  always_ff @(posedge clk) begin
    last_update_before <= stage_valid[LATENCY-1] && stage_last[LATENCY-1];
    flush_ready_before <= flush_ready;
  end

  // Find, for each stage, a younger last pair still in the pipeline or at issue
  logic [LATENCY:0] younger_last;

  assign younger_last[0] = (pair_valid && pair_last) || last;

  for (genvar k = 0; k < LATENCY; k++) begin : g_younger
    assign younger_last[k+1] = younger_last[k] || (stage_valid[k] && stage_last[k]);
  end

  function automatic int ones(logic [LATENCY-1:0] value);
    int count = 0;
    for (int k = 0; k < LATENCY; k++) begin
      count += int'(value[k]);
    end
    return count;
  endfunction

  // Invariants of the issue stage and the pipeline, which the induction needs
`ifndef BOUNDED
  always_comb begin
    if (armed) begin
      assert (last == (dut.u_pair_issue.nbr_index + 5'd1 == dut.u_pair_issue.nbr_pairs));
      assert (pairs_left == (dut.u_pair_issue.nbr_index != dut.u_pair_issue.nbr_pairs));
      assert (int'(dut.u_pair_fifo.count) == ones(stage_valid));
      assert (!(pair_valid && stage_valid[0]));
      assert (!(pair_valid && pair_last && last));
      assert (!(stage_valid[0] && stage_last[0] && pair_last));
      if (pair_last && !pair_valid && since_reset >= 6'd1) begin
        assert (last);
      end
      for (int k = 0; k < LATENCY; k++) begin
        if (k < LATENCY - 1) begin
          assert (!(stage_valid[k] && stage_valid[k+1]));
        end
        if (k > 0) begin
          assert (!(stage_valid[k] && stage_last[k] && stage_last[k-1]));
        end
        if (stage_valid[k]) begin
          assert (int'(since_reset) >= k + 1);
        end
        if (stage_last[k] && !stage_valid[k] && int'(since_reset) >= k + 2) begin
          assert (younger_last[k]);
        end
      end
      if (nbr_pending) begin
        assert (since_reset >= 6'd50);
      end
      if (nbr_pending && home_pending) begin
        assert (last_update_before || flush_ready_before);
      end
    end
  end
`endif

`ifdef TILE93
  // Keep a copy of the neighbor return register with the other load enable,
  // the mutant's on the real RTL and the real one's on the mutated RTL. It
  // must equal the register whenever a neighbor return is pending.
  logic [82:0] mutant_nbr_return;

  always_ff @(posedge clk) begin
`ifdef GHOST_EVERY_CYCLE
    if (1'b1) begin
`elsif GHOST_REAL_LOAD
    if (dut.u_force_update.update_valid && dut.u_force_update.update_last) begin
`else
    if (dut.u_force_update.update_last) begin
`endif
      mutant_nbr_return <= {dut.u_force_update.update_nbr_slot, dut.u_force_update.sum_x,
                            dut.u_force_update.sum_y, dut.u_force_update.sum_z};
    end
  end

  always_comb begin
    if (armed) begin
`ifndef BOUNDED
      assert (!(dut.out_last && !dut.out_valid && nbr_pending && home_pending));
`endif
`ifndef REACH
      if (nbr_pending) begin
        assert (mutant_nbr_return == dut.u_force_update.nbr_return);
      end
`endif
    end
  end

  // Negate the two cases of the argument, so a bounded run shows that each is reached
`ifdef REACH_WAIT
  always_comb begin
    if (armed) begin
      assert (!(nbr_pending && home_pending));
    end
  end
`endif
`ifdef REACH_LATE_LAST
  always_comb begin
    if (armed) begin
      assert (!(dut.out_last && !dut.out_valid && since_reset >= 6'd50));
    end
  end
`endif
`endif

`ifdef IDLE_TERMS
  // Hold idle low by some other term whenever the dropped one would
  logic idle_others;

  assign idle_others = !(atom_valid && atom_ready) && !dut.issue_busy && !dut.pair_info_valid
                    && !dut.any_valid;

  always_comb begin
    if (armed && reset_n) begin
`ifdef TILE97
      assert (!(idle_others && !dut.update_busy && !dut.u_return_fifo.out_valid
                && dut.u_return_fifo.stored != '0));
`endif
`ifdef TOP25
      assert (!(idle_others && dut.return_empty && dut.update_busy));
`endif
    end
  end
`endif

endmodule
