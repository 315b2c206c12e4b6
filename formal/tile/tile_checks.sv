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
  localparam int PAIR_DEPTH = (LATENCY + 1) / 2;
  localparam int STORE = PAIR_DEPTH - 1;
  localparam int FLIGHT = PAIR_DEPTH + 1;
  localparam int ENTRIES = 16;

  // Name the register file, the pair info store and the return FIFO
  logic [ENTRIES-1:0] entry_valid;
  logic [10:0]        owner [ENTRIES];
  logic [10:0]        home_slot [ENTRIES];
  logic [26:0]        store_word [STORE];

  assign entry_valid = dut.u_home_rf.valid;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign owner[e] = dut.u_home_rf.owner[e];
    assign home_slot[e] = dut.u_home_rf.atom_slot[e];
  end

  for (genvar k = 0; k < STORE; k++) begin : g_pair_store
    assign store_word[k] = dut.u_pair_fifo.store[k];
  end

  logic [4:0] pair_count;
  logic [4:0] pair_read;
  logic [4:0] pair_write;
  logic [5:0] stored;
  logic       out_valid;
  logic       home_pending_now;
  logic       nbr_pending_now;
  logic [1:0] credit_release;
  logic [5:0] credits;
  logic [3:0] drain_index;
  logic [4:0] nbr_index;

  assign pair_count = dut.u_pair_fifo.count;
  assign pair_read = dut.u_pair_fifo.read_index;
  assign pair_write = dut.u_pair_fifo.write_index;
  assign stored = dut.u_return_fifo.stored;
  assign out_valid = dut.u_return_fifo.out_valid;
  assign home_pending_now = dut.u_force_update.home_pending;
  assign nbr_pending_now = dut.u_force_update.nbr_pending;
  assign credit_release = dut.u_force_update.credit_release;
  assign credits = dut.u_pair_issue.credits;
  assign drain_index = dut.u_pair_issue.drain_index;
  assign nbr_index = dut.u_pair_issue.nbr_index;

  // List the pairs in flight, oldest first, the issue register last
  logic [FLIGHT-1:0] flight_valid;
  logic [3:0]        flight_entry [FLIGHT];
  logic [10:0]       flight_slot [FLIGHT];
  logic [FLIGHT-1:0] flight_fresh;

  always_comb begin
    for (int j = 0; j < FLIGHT; j++) begin
      logic [26:0] word;
      int position;
      word = '0;
      position = int'(pair_read) + j - 1;
      if (position >= STORE) begin
        position -= STORE;
      end
      if (j == 0) begin
        word = dut.u_pair_fifo.head_data;
      end else begin
        for (int k = 0; k < STORE; k++) begin
          if (position == k) begin
            word = store_word[k];
          end
        end
      end
      flight_valid[j] = j < int'(pair_count);
      if (j == int'(pair_count) && pair_valid) begin
        word = {dut.pair_entry, dut.pair_home_slot, dut.pair_nbr_slot, dut.pair_fresh};
        flight_valid[j] = 1'b1;
      end
      flight_entry[j] = word[26:23];
      flight_slot[j] = word[22:12];
      flight_fresh[j] = word[0];
    end
  end

  // Find for each pair the next older one of its entry
  logic [FLIGHT-1:0] has_older;
  logic [10:0]       older_slot [FLIGHT];

  always_comb begin
    for (int j = 0; j < FLIGHT; j++) begin
      has_older[j] = 1'b0;
      older_slot[j] = '0;
      for (int i = 0; i < j; i++) begin
        if (flight_valid[i] && flight_entry[i] == flight_entry[j]) begin
          has_older[j] = 1'b1;
          older_slot[j] = flight_slot[i];
        end
      end
    end
  end

  // Find the newest pair of each entry and the newest of all
  logic [ENTRIES-1:0] has_newest;
  logic [10:0]        newest_slot [ENTRIES];
  logic               any_flight;
  logic [3:0]         newest_entry;

  always_comb begin
    any_flight = 1'b0;
    newest_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      has_newest[e] = 1'b0;
      newest_slot[e] = '0;
    end
    for (int j = 0; j < FLIGHT; j++) begin
      if (flight_valid[j]) begin
        any_flight = 1'b1;
        newest_entry = flight_entry[j];
        for (int e = 0; e < ENTRIES; e++) begin
          if (flight_entry[j] == 4'(e)) begin
            has_newest[e] = 1'b1;
            newest_slot[e] = flight_slot[j];
          end
        end
      end
    end
  end

  // Add up the returns that the credits promise
  logic [6:0] promised;

  always_comb begin
    promised = 7'(stored) + 7'(out_valid) + 7'(home_pending_now) + 7'(nbr_pending_now)
             + 7'(credit_release) + 7'(pair_valid && pair_last);
    for (int j = 0; j < FLIGHT; j++) begin
      promised += 7'(flight_valid[j] && flight_fresh[j]);
    end
    for (int k = 0; k < LATENCY; k++) begin
      promised += 7'(stage_valid[k] && stage_last[k]);
    end
  end

  logic [3:0] head_entry;

  assign head_entry = dut.u_pair_fifo.head_data[26:23];

  // Invariants of the pairs in flight, the credits and the drain
  always_comb begin
    if (armed) begin
      assert (pair_count <= 5'(PAIR_DEPTH));
      assert (pair_read < 5'(STORE));
      assert (pair_write < 5'(STORE));
      if (pair_count == '0) begin
        assert (pair_write == pair_read);
      end else if (int'(pair_read) + int'(pair_count) - 1 >= STORE) begin
        assert (int'(pair_write) == int'(pair_read) + int'(pair_count) - 1 - STORE);
      end else begin
        assert (int'(pair_write) == int'(pair_read) + int'(pair_count) - 1);
      end

      for (int j = 0; j < FLIGHT; j++) begin
        if (flight_valid[j] && !flight_fresh[j]) begin
          if (has_older[j]) begin
            assert (flight_slot[j] == older_slot[j]);
          end else if (entry_valid[flight_entry[j]]) begin
            assert (owner[flight_entry[j]] == flight_slot[j]);
          end
        end
        if (flight_valid[j] && flight_entry[j] != '0) begin
          if (j == 0) begin
            assert (entry_valid[flight_entry[j] - 4'd1]);
          end else begin
            assert (flight_entry[j - 1] == flight_entry[j] - 4'd1);
          end
        end
      end

      for (int e = 0; e < ENTRIES; e++) begin
        if (!dut.u_pair_issue.fresh[e]) begin
          if (has_newest[e]) begin
            assert (newest_slot[e] == home_slot[e]);
          end else if (entry_valid[e]) begin
            assert (owner[e] == home_slot[e]);
          end
        end
      end

      if (pairs_left && nbr_index[3:0] != '0) begin
        if (any_flight) begin
          assert (newest_entry == nbr_index[3:0] - 4'd1);
        end else begin
          assert (entry_valid[nbr_index[3:0] - 4'd1]);
        end
      end

      if (dut.out_valid) begin
        assert (dut.read_b_valid == entry_valid[head_entry]);
        if (dut.read_b_valid) begin
          assert (dut.read_b_owner == owner[head_entry]);
        end
        assert (!(dut.u_force_update.emit && !dut.update_fresh));
      end

      assert (dut.u_record_queue.count != 2'd3);
      if (since_reset != '0) begin
        assert (dut.u_record_queue.in_ready == (dut.u_record_queue.count != 2'd2));
      end
      assert ((dut.u_record_queue.write_index != dut.u_record_queue.read_index)
              == (dut.u_record_queue.count == 2'd1));

      assert (credits <= 6'd33);
      assert (7'(credits) == promised);

      if (drain_index != '0) begin
        assert (flush_ready);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (4'(e) < drain_index) begin
          assert (!entry_valid[e]);
        end else if (e < ENTRIES - 1 && entry_valid[e + 1]) begin
          assert (entry_valid[e]);
        end
      end
    end
  end

  // Keep the mutant's idle beside the real one
  logic idle_others;
  logic idle_rtl_next;
  logic idle_next;
  logic idle_mutant = 1'b0;

  assign idle_others = !(atom_valid && atom_ready) && !dut.issue_busy && !dut.pair_info_valid
                    && !dut.any_valid;
  assign idle_rtl_next = idle_others && !dut.update_busy && dut.return_empty;

`ifdef TILE97
  assign idle_next = idle_others && !dut.update_busy && !out_valid;
`endif
`ifdef TOP25
  assign idle_next = idle_others && dut.return_empty;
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
