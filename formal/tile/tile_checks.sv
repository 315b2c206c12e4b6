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
`ifdef PAIR_ORDER
  ,
  input logic        track_pick
`elsif EMIT_TRACK
  ,
  input logic        track_pick,
  input logic [3:0]  track_entry
`endif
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

`ifdef PAIR_ORDER
  // Follow one pair, picked at its push, through the pair FIFO. The pick is
  // free, so the check at the last two stages holds for every pair, and the
  // idle jobs assume it for the head of the FIFO.
  localparam int ORDER_STORE = (LATENCY + 1) / 2 - 1;

  logic        tracked = 1'b0;
  logic [5:0]  track_stage;
  logic [4:0]  track_ahead;
  logic [26:0] track_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tracked <= 1'b0;
    end else if (tracked) begin
      if (track_stage == 6'(LATENCY - 1)) begin
        tracked <= 1'b0;
      end
      track_stage <= track_stage + 6'd1;
      if (dut.out_valid && track_ahead != '0) begin
        track_ahead <= track_ahead - 5'd1;
      end
    end else if (pair_valid && track_pick) begin
      tracked <= 1'b1;
      track_stage <= '0;
      track_ahead <= dut.u_pair_fifo.count - 5'(dut.out_valid);
      track_data <= dut.u_pair_fifo.push_data;
    end
  end

  // Count the pairs older than each stage
  logic [5:0] older_count [LATENCY+1];

  always_comb begin
    older_count[LATENCY] = '0;
    for (int k = LATENCY - 1; k >= 0; k--) begin
      older_count[k] = older_count[k+1] + 6'(stage_valid[k]);
    end
  end

  // Find the stored word of the followed pair
  logic [4:0]  order_count;
  logic [4:0]  order_read;
  logic [4:0]  order_write;
  logic [26:0] order_word;
  int          order_position;

  assign order_count = dut.u_pair_fifo.count;
  assign order_read = dut.u_pair_fifo.read_index;
  assign order_write = dut.u_pair_fifo.write_index;

  always_comb begin
    order_position = int'(order_read) + int'(track_ahead) - 1;
    if (order_position >= ORDER_STORE) begin
      order_position -= ORDER_STORE;
    end
    order_word = '0;
    for (int k = 0; k < ORDER_STORE; k++) begin
      if (order_position == k) begin
        order_word = dut.u_pair_fifo.store[k];
      end
    end
  end

  always_comb begin
    if (armed) begin
`ifndef CONTROL
      // Check pipeline and FIFO occupancy
      assert (!(pair_valid && stage_valid[0]));
      for (int k = 0; k < LATENCY - 1; k++) begin
        assert (!(stage_valid[k] && stage_valid[k+1]));
      end
      assert (6'(order_count) == older_count[0]);
      assert (order_read < 5'(ORDER_STORE));
      assert (order_write < 5'(ORDER_STORE));
      if (order_count == '0) begin
        assert (order_write == order_read);
      end else if (int'(order_read) + int'(order_count) - 1 >= ORDER_STORE) begin
        assert (int'(order_write) == int'(order_read) + int'(order_count) - 1 - ORDER_STORE);
      end else begin
        assert (int'(order_write) == int'(order_read) + int'(order_count) - 1);
      end

      // Check the followed pair's place
      if (tracked) begin
        assert (track_stage < 6'(LATENCY));
        assert (stage_valid[track_stage]);
        assert (6'(track_ahead) == older_count[track_stage + 6'd1]);
        if (track_ahead == '0) begin
          assert (dut.u_pair_fifo.head_data == track_data);
        end else begin
          assert (order_word == track_data);
        end
      end
`endif

      // Check the head at the last two stages
`ifdef ORDER_EARLY
      if (tracked && track_stage >= 6'(LATENCY - 4)) begin
`else
      if (tracked && track_stage >= 6'(LATENCY - 2)) begin
`endif
        assert (dut.u_pair_fifo.head_data == track_data);
      end
    end
  end
`endif

`ifdef IDLE_GHOST
  // Carry each pair's entry, home slot and fresh flag beside the pipeline
  logic [3:0]  ghost_entry [LATENCY];
  logic [10:0] ghost_slot [LATENCY];
  logic        ghost_fresh [LATENCY];

  always_ff @(posedge clk) begin
    ghost_entry[0] <= dut.pair_entry;
    ghost_slot[0] <= dut.pair_home_slot;
    ghost_fresh[0] <= dut.pair_fresh;
    for (int k = 1; k < LATENCY; k++) begin
      ghost_entry[k] <= ghost_entry[k-1];
      ghost_slot[k] <= ghost_slot[k-1];
      ghost_fresh[k] <= ghost_fresh[k-1];
    end
  end

  // Take the head of the pair FIFO from the pair order job
  always_comb begin
    if (armed) begin
      for (int k = LATENCY - 2; k < LATENCY; k++) begin
        if (stage_valid[k]) begin
          assume (dut.pair_info[26:23] == ghost_entry[k]);
          assume (dut.pair_info[22:12] == ghost_slot[k]);
          assume (dut.pair_info[0] == ghost_fresh[k]);
        end
      end
    end
  end

  logic [15:0] rf_valid;

  assign rf_valid = dut.u_home_rf.valid;

  // Check the record queue, and that no drain runs while pairs are in flight
  always_comb begin
    if (armed) begin
`ifndef CONTROL
      assert (dut.u_record_queue.count != 2'd3);
      if (since_reset != '0) begin
        assert (dut.u_record_queue.in_ready == (dut.u_record_queue.count != 2'd2));
      end
      assert ((dut.u_record_queue.write_index != dut.u_record_queue.read_index)
              == (dut.u_record_queue.count == 2'd1));
      if (dut.u_pair_issue.drain_index != '0) begin
        assert (flush_ready);
      end
`endif
    end
  end
`endif

`ifdef EMIT_TRACK
  // Follow one pair and the next pair of its entry. After a reset the first
  // may also be a blank that wrote nothing, so that the first pair of an entry
  // is followed too. The picks are free, so the check at the second pair's
  // update holds at every update, and the idle jobs assume it.
  logic        first_tracked = 1'b0;
  logic        first_blank;
  logic        first_done;
  logic [3:0]  first_entry;
  logic [10:0] first_slot;
  logic [5:0]  first_stage;
  logic        next_tracked;
  logic        next_fresh;
  logic [10:0] next_slot;
  logic [5:0]  next_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_tracked <= track_pick;
      first_blank <= 1'b1;
      first_done <= 1'b1;
      first_entry <= track_entry;
      next_tracked <= 1'b0;
    end else if (!first_tracked) begin
      if (pair_valid && track_pick) begin
        first_tracked <= 1'b1;
        first_blank <= 1'b0;
        first_done <= 1'b0;
        first_entry <= dut.pair_entry;
        first_slot <= dut.pair_home_slot;
        first_stage <= '0;
        next_tracked <= 1'b0;
      end
    end else begin
      if (!first_done) begin
        first_stage <= first_stage + 6'd1;
        if (first_stage == 6'(LATENCY - 1)) begin
          first_done <= 1'b1;
        end
      end
      if (next_tracked) begin
        next_stage <= next_stage + 6'd1;
        if (next_stage == 6'(LATENCY - 1)) begin
          first_tracked <= 1'b0;
        end
      end else if (pair_valid && dut.pair_entry == first_entry) begin
        next_tracked <= 1'b1;
        next_fresh <= dut.pair_fresh;
        next_slot <= dut.pair_home_slot;
        next_stage <= '0;
      end
    end
  end

  always_comb begin
    if (armed) begin
`ifndef CONTROL
      // Check the issue register against the entry it was read from
      if (pair_valid && !dut.u_pair_issue.fresh[dut.pair_entry]) begin
        assert (dut.u_home_rf.atom_slot[dut.pair_entry] == dut.pair_home_slot);
      end

      // Check Read B against the entry of the pair at the update
      if (stage_valid[LATENCY-1]) begin
        assert (dut.read_b_valid == rf_valid[ghost_entry[LATENCY-1]]);
        if (dut.read_b_valid) begin
          assert (dut.read_b_owner == dut.u_home_rf.owner[ghost_entry[LATENCY-1]]);
        end
      end

      if (first_tracked) begin
        // Check the first pair in the pipeline
        if (!first_done) begin
          assert (!first_blank);
          assert (first_stage < 6'(LATENCY));
          assert (stage_valid[first_stage]);
          assert (ghost_entry[first_stage] == first_entry);
          assert (ghost_slot[first_stage] == first_slot);
        end

        // Check that no pair of the entry lies between the two
        for (int k = 0; k < LATENCY; k++) begin
          if (stage_valid[k] && ghost_entry[k] == first_entry
              && (first_done || 6'(k) < first_stage)
              && (!next_tracked || 6'(k) > next_stage)) begin
            assert (1'b0);
          end
        end
        if (!next_tracked && pair_valid && dut.pair_entry == first_entry && !first_blank
            && !dut.pair_fresh) begin
          assert (dut.pair_home_slot == first_slot);
        end

        // Check the entry after the first pair's update
        if (first_done && !first_blank && rf_valid[first_entry]) begin
          assert (dut.u_home_rf.owner[first_entry] == first_slot);
        end
        if (first_blank) begin
          assert (!rf_valid[first_entry]);
        end
        if (!next_tracked && !first_blank && !dut.u_pair_issue.fresh[first_entry]
            && !(pair_valid && dut.pair_entry == first_entry)) begin
          assert (dut.u_home_rf.atom_slot[first_entry] == first_slot);
        end

        // Check the second pair in the pipeline
        if (next_tracked) begin
          assert (next_stage < 6'(LATENCY));
          assert (stage_valid[next_stage]);
          assert (first_done || first_stage > next_stage);
          assert (ghost_entry[next_stage] == first_entry);
          assert (ghost_slot[next_stage] == next_slot);
          assert (ghost_fresh[next_stage] == next_fresh);
          if (!next_fresh && !first_blank) begin
            assert (next_slot == first_slot);
          end
        end
      end
`endif

      // Check the second pair's update
      if (first_tracked && next_tracked && next_stage == 6'(LATENCY - 1)) begin
`ifdef EMIT_STALE
        assert (!dut.u_force_update.emit);
`else
        assert (!(dut.u_force_update.emit && !dut.update_fresh));
`endif
      end
    end
  end
`endif

`ifdef IDLE_PROOF
  // Take from the emit job that an emitted force has a fresh pair's credit
  always_comb begin
    if (armed) begin
      assume (!(dut.u_force_update.emit && !dut.update_fresh));
    end
  end

  // Count the returns owed by the pairs at and beyond each stage. The counts
  // shift with the pipeline, so each step of the proof adds only locally.
  logic [1:0] pair_owed;
  logic [1:0] stage_owed [LATENCY];
  logic [5:0] owed [LATENCY];
  logic [6:0] promised;

  assign pair_owed = pair_valid ? 2'(dut.pair_fresh) + 2'(pair_last) : 2'd0;

  for (genvar k = 0; k < LATENCY; k++) begin : g_owed
    assign stage_owed[k] = stage_valid[k] ? 2'(ghost_fresh[k]) + 2'(stage_last[k]) : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < LATENCY; k++) begin
        owed[k] <= '0;
      end
    end else begin
      owed[0] <= owed[0] - 6'(stage_owed[LATENCY-1]) + 6'(pair_owed);
      for (int k = 1; k < LATENCY; k++) begin
        owed[k] <= owed[k-1] - 6'(stage_owed[LATENCY-1]);
      end
    end
  end

  assign promised = 7'(dut.u_return_fifo.stored) + 7'(dut.force_valid)
                  + 7'(dut.u_force_update.home_pending) + 7'(dut.u_force_update.nbr_pending)
                  + 7'(dut.credit_release) + 7'(pair_owed) + 7'(owed[0]);

  // Find, for each stage and entry, whether an older pair of the entry is in flight
  logic [15:0] older_entry [LATENCY+1];

  always_comb begin
    older_entry[LATENCY] = '0;
    for (int k = LATENCY - 1; k >= 0; k--) begin
      older_entry[k] = older_entry[k+1];
      if (stage_valid[k]) begin
        older_entry[k][ghost_entry[k]] = 1'b1;
      end
    end
  end

  // Remember whether the last two drain steps found a valid entry
  logic drained_last;
  logic drained_before;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drained_last <= 1'b0;
      drained_before <= 1'b0;
    end else if (dut.u_pair_issue.drain_step) begin
      drained_last <= dut.u_pair_issue.read_c_valid;
      drained_before <= drained_last;
    end
  end

`ifndef CONTROL
  always_comb begin
    if (armed) begin
      // Check the credits
      for (int k = 0; k < LATENCY - 1; k++) begin
        assert (owed[k] == owed[k+1] + 6'(stage_owed[k]));
      end
      assert (owed[LATENCY-1] == 6'(stage_owed[LATENCY-1]));
      assert (dut.u_pair_issue.credits <= 6'd33);
      assert (7'(dut.u_pair_issue.credits) == promised);
      assert (dut.credit_release <= 2'd1);
      assert (dut.u_return_fifo.stored <= 6'd32);

      // Check that each pair's entry follows an entry written or in flight
      for (int k = 0; k < LATENCY; k++) begin
        if (stage_valid[k] && ghost_entry[k] != '0) begin
          assert (rf_valid[ghost_entry[k] - 4'd1] || older_entry[k+1][ghost_entry[k] - 4'd1]);
        end
      end
      if (pair_valid && dut.pair_entry != '0) begin
        assert (rf_valid[dut.pair_entry - 4'd1] || older_entry[0][dut.pair_entry - 4'd1]);
      end
      if (pairs_left && dut.u_pair_issue.nbr_index[3:0] != '0) begin
        assert (rf_valid[dut.u_pair_issue.nbr_index[3:0] - 4'd1]
                || older_entry[0][dut.u_pair_issue.nbr_index[3:0] - 4'd1]
                || (pair_valid && dut.pair_entry == dut.u_pair_issue.nbr_index[3:0] - 4'd1));
      end

      // Check that the drain keeps two returns ahead of the idle term
      if (dut.u_pair_issue.drain_index != '0) begin
        if (rf_valid[dut.u_pair_issue.drain_index] || dut.u_force_update.home_pending) begin
          assert (drained_last);
        end
      end
      if (dut.u_pair_issue.drain_index != '0 && drained_last
          && !dut.u_force_update.home_pending) begin
        assert (dut.u_return_fifo.stored + 6'(dut.force_valid) >= 6'd28);
      end
      if (dut.u_pair_issue.drain_index >= 4'd2 && drained_last) begin
        assert (drained_before);
        assert (7'(dut.u_return_fifo.stored) + 7'(dut.force_valid)
                + 7'(dut.u_force_update.home_pending) >= 7'd2);
      end

      // Check that valid entries run from the drain position without a gap
      for (int e = 0; e < 16; e++) begin
        if (4'(e) < dut.u_pair_issue.drain_index) begin
          assert (!rf_valid[e]);
        end else if (e < 15 && rf_valid[e + 1]) begin
          assert (rf_valid[e]);
        end
      end
    end
  end
`endif

  // Keep the mutant's idle beside the real one
  logic idle_others;
  logic idle_rtl_next;
  logic idle_next;
  logic idle_mutant = 1'b0;

  assign idle_others = !(atom_valid && atom_ready) && !dut.issue_busy && !dut.pair_info_valid
                    && !dut.any_valid;
  assign idle_rtl_next = idle_others && !dut.update_busy && dut.return_empty;

`ifdef TILE97
  assign idle_next = idle_others && !dut.update_busy && !dut.force_valid;
`elsif TOP25
  assign idle_next = idle_others && dut.return_empty;
`elsif VISIBLE_EMPTY
  assign idle_next = idle_others && !dut.update_busy && dut.u_return_fifo.stored == '0;
`elsif VISIBLE_RETURN
  assign idle_next = idle_others && !dut.update_busy;
`endif

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_mutant <= 1'b0;
    end else begin
      idle_mutant <= idle_next;
    end
  end

  always_comb begin
    if (armed) begin
      assert (idle == idle_mutant);
`ifndef BOUNDED
      if (reset_n) begin
        assert (idle_next == idle_rtl_next);
      end
`endif
    end
  end
`endif

endmodule
