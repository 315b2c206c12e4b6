// Pair tile unit testbench

`timescale 1ns / 1ps

module rse_tile_tb;

  localparam int SLOTS = 2048;
  localparam int TIMEOUT = 200000;
  localparam int RESET_CYCLES = 4;

  // Every case of tests/cases/tile, for a run of the whole set
  localparam string SUITE [8] = '{"random", "home_16_12_16", "home_3_2_2", "home_3_2_3",
                                  "two_runs", "backpressure_single", "backpressure_full",
                                  "throughput"};

  // Directed cases of tb/unit/cases, each run once with its own return schedule
  localparam string DIRECTED [1] = '{"hold_full"};

  logic        clk;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        cfg_capture = 1'b0;
  logic [31:0] cfg_cutoff_sq = '0;
  logic [15:0] cfg_alpha = '0;
  logic [15:0] cfg_ewald_k = '0;
  logic        atom_valid = 1'b0;
  logic        atom_ready;
  logic [1:0]  atom_kind = '0;
  logic [3:0]  atom_entry = '0;
  logic [4:0]  atom_pairs = '0;
  logic [10:0] atom_slot = '0;
  logic [23:0] atom_x = '0;
  logic [23:0] atom_y = '0;
  logic [23:0] atom_z = '0;
  logic [15:0] atom_q = '0;
  logic        force_valid;
  logic        force_ready = 1'b0;
  logic [10:0] force_slot;
  logic [23:0] force_fx;
  logic [23:0] force_fy;
  logic [23:0] force_fz;
  logic        idle;

  real period_ns = 0.709;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  rse_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  // Case contents
  string       case_name;
  logic [31:0] case_cutoff_sq;
  logic [15:0] case_alpha;
  logic [15:0] case_ewald_k;
  int          valid_percent;
  int          ready_high_max;
  int          ready_low_max;
  int unsigned random_state;
  logic [1:0]  rec_kind [$];
  logic [3:0]  rec_entry [$];
  logic [4:0]  rec_pairs [$];
  logic [10:0] rec_slot [$];
  logic [23:0] rec_x [$];
  logic [23:0] rec_y [$];
  logic [23:0] rec_z [$];
  logic [15:0] rec_q [$];
  int          rec_returns [$];
  int          rec_valid_entries [$];
  int          rec_pause [$];
  int          expected_returns [logic [82:0]];
  int          expected_return_count;
  logic [39:0] expected_sum [SLOTS][3];
  logic [39:0] got_sum [SLOTS][3];
  int          expected_pairs;
  int          expected_span;
  int          hold_cycles;
  int          hold_returns;
  int          hold_within;
  bit          case_ended;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [39:0] widen(logic [23:0] value);
    return {{16{value[23]}}, value};
  endfunction

  // Read the case file
  task automatic load_case(string path);
    int          fd;
    int          code;
    int          seed;
    int          returns;
    int          valid_entries;
    int          pause;
    string       line;
    string       keyword;
    logic [1:0]  kind;
    logic [3:0]  entry;
    logic [4:0]  pairs;
    logic [10:0] slot;
    logic [23:0] x;
    logic [23:0] y;
    logic [23:0] z;
    logic [15:0] q;
    logic [39:0] sx;
    logic [39:0] sy;
    logic [39:0] sz;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open case file %s", path);
    end
    rec_kind.delete();
    rec_entry.delete();
    rec_pairs.delete();
    rec_slot.delete();
    rec_x.delete();
    rec_y.delete();
    rec_z.delete();
    rec_q.delete();
    rec_returns.delete();
    rec_valid_entries.delete();
    rec_pause.delete();
    expected_returns.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int axis = 0; axis < 3; axis++) begin
        expected_sum[slot][axis] = '0;
        got_sum[slot][axis] = '0;
      end
    end
    expected_span = -1;
    expected_pairs = -1;
    hold_cycles = 0;
    hold_returns = 0;
    hold_within = 0;
    case_ended = 0;
    expected_return_count = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code == 0) begin
        break;
      end
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      code = $sscanf(line, "%s", keyword);
      if (keyword == "case") begin
        code = $sscanf(line, "case %s", case_name);
      end else if (keyword == "cfg") begin
        code = $sscanf(line, "cfg %h %h %h", case_cutoff_sq, case_alpha, case_ewald_k);
      end else if (keyword == "traffic") begin
        code = $sscanf(line, "traffic %d %d %d %d", valid_percent, ready_high_max, ready_low_max, seed);
        random_state = 32'h9e3779b9 ^ seed;
      end else if (keyword == "rec") begin
        code = $sscanf(line, "rec %h %h %h %h %h %h %h %h %d %d %d",
                       kind, entry, pairs, slot, x, y, z, q, returns, valid_entries, pause);
        if (code != 11) begin
          $fatal(1, "bad record line: %s", line);
        end
        rec_kind.push_back(kind);
        rec_entry.push_back(entry);
        rec_pairs.push_back(pairs);
        rec_slot.push_back(slot);
        rec_x.push_back(x);
        rec_y.push_back(y);
        rec_z.push_back(z);
        rec_q.push_back(q);
        rec_returns.push_back(returns);
        rec_valid_entries.push_back(valid_entries);
        rec_pause.push_back(pause);
      end else if (keyword == "ret") begin
        code = $sscanf(line, "ret %h %h %h %h", slot, x, y, z);
        if (expected_returns.exists({slot, x, y, z})) begin
          expected_returns[{slot, x, y, z}] += 1;
        end else begin
          expected_returns[{slot, x, y, z}] = 1;
        end
        expected_return_count++;
      end else if (keyword == "sum") begin
        code = $sscanf(line, "sum %h %h %h %h", slot, sx, sy, sz);
        expected_sum[slot][0] = sx;
        expected_sum[slot][1] = sy;
        expected_sum[slot][2] = sz;
      end else if (keyword == "pairs") begin
        code = $sscanf(line, "pairs %d", expected_pairs);
      end else if (keyword == "span") begin
        code = $sscanf(line, "span %d", expected_span);
      end else if (keyword == "hold") begin
        code = $sscanf(line, "hold %d %d %d", hold_cycles, hold_returns, hold_within);
        if (code != 3) begin
          $fatal(1, "bad hold line: %s", line);
        end
      end else if (keyword == "end") begin
        case_ended = 1;
      end else begin
        $fatal(1, "unknown line in case file: %s", line);
      end
    end
    $fclose(fd);
    if (!case_ended || expected_pairs < 0 || rec_kind.size() == 0) begin
      $fatal(1, "case file %s is incomplete", path);
    end
  endtask

  // Present record number index on the atom port
  task automatic present(int index);
    atom_valid = 1'b1;
    atom_kind = rec_kind[index];
    atom_entry = rec_entry[index];
    atom_pairs = rec_pairs[index];
    atom_slot = rec_slot[index];
    atom_x = rec_x[index];
    atom_y = rec_y[index];
    atom_z = rec_z[index];
    atom_q = rec_q[index];
  endtask

  string       case_path;
  int          cycle;
  int          taken;
  int          presented;
  int          returns_seen;
  int          pairs_seen;
  int          first_pair_cycle;
  int          last_pair_cycle;
  int          ready_left;
  int          errors;
  int          idle_cycles;
  bit          record_taken;
  int          peak_used;
  logic [82:0] key;

  // Run one case file from reset and count its errors. With stall set, the
  // records come back to back and the return path is held off for long
  // stretches, so that the return FIFO fills at any point of the case.
  task automatic run_case(string path, bit stall = 1'b0);
    load_case(path);
    if (stall) begin
      valid_percent = 100;
      ready_high_max = 4;
      ready_low_max = 200;
      random_state = ~random_state;
      case_name = {case_name, " stalled"};
    end
    $display("case %s: %0d records, %0d pairs, %0d returns expected",
             case_name, rec_kind.size(), expected_pairs, expected_return_count);

    // Reset, then the first record and the configuration at once
    @(negedge clk);
    rst_n = 1'b0;
    atom_valid = 1'b0;
    force_ready = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_capture = 1'b1;
    cfg_cutoff_sq = case_cutoff_sq;
    cfg_alpha = case_alpha;
    cfg_ewald_k = case_ewald_k;
    present(0);
    presented = 1;
    force_ready = hold_cycles == 0;
    ready_left = pick(1, ready_high_max);

    cycle = 0;
    taken = 0;
    returns_seen = 0;
    pairs_seen = 0;
    first_pair_cycle = -1;
    last_pair_cycle = -1;
    errors = 0;
    idle_cycles = 0;
    peak_used = 0;

    // Run until the last record is taken and the tile is idle again
    while (cycle < TIMEOUT) begin
      @(posedge clk);
      cycle++;

      // Outputs never unknown after reset
      if (cycle > 1 && ($isunknown(atom_ready) || $isunknown(force_valid) || $isunknown(idle))) begin
        $error("cycle %0d: control output unknown", cycle);
        errors++;
      end

      // Idle only when every taken record is finished
      if (idle && taken > 0) begin
        if (rec_valid_entries[taken - 1] != 0 || returns_seen != rec_returns[taken - 1]) begin
          $error("cycle %0d: idle after %0d records with %0d of %0d returns and %0d valid entries",
                 cycle, taken, returns_seen, rec_returns[taken - 1], rec_valid_entries[taken - 1]);
          errors++;
        end
      end

      // Returns due once the return path opens after the hold
      if (hold_cycles > 0 && cycle == hold_cycles + hold_within) begin
        $display("%0d returns within %0d cycles of the release, %0d required",
                 returns_seen, hold_within, hold_returns);
        if (returns_seen < hold_returns) begin
          $error("cycle %0d: pairs that need no credit did not issue while the return FIFO was full",
                 cycle);
          errors++;
        end
      end

      if (taken == rec_kind.size() && idle) begin
        idle_cycles++;
        if (idle_cycles == 4) begin
          break;
        end
      end

      // Records
      record_taken = atom_valid && atom_ready;
      if (record_taken) begin
        taken++;
      end

      // Returns
      if (force_valid && force_ready) begin
        if ($isunknown({force_slot, force_fx, force_fy, force_fz})) begin
          $error("cycle %0d: return with unknown bits", cycle);
          errors++;
        end
        key = {force_slot, force_fx, force_fy, force_fz};
        if (!expected_returns.exists(key) || expected_returns[key] == 0) begin
          $error("cycle %0d: unexpected return slot %0d force %06h %06h %06h",
                 cycle, force_slot, force_fx, force_fy, force_fz);
          errors++;
        end else begin
          expected_returns[key] -= 1;
        end
        got_sum[force_slot][0] += widen(force_fx);
        got_sum[force_slot][1] += widen(force_fy);
        got_sum[force_slot][2] += widen(force_fz);
        returns_seen++;
      end

`ifndef PORTS_ONLY
      // Return FIFO occupancy, output register included
      if (int'(dut.u_return_fifo.stored) + int'(force_valid) > peak_used) begin
        peak_used = int'(dut.u_return_fifo.stored) + int'(force_valid);
      end

      // Pairs entering the pipeline
      if (dut.pair_valid) begin
        pairs_seen++;
        if (first_pair_cycle < 0) begin
          first_pair_cycle = cycle;
        end
        last_pair_cycle = cycle;
      end
`endif

      // Drive the next record, holding one that was not taken
      @(negedge clk);
      cfg_capture = 1'b0;
      if (record_taken || !atom_valid) begin
        if (presented < rec_kind.size() && rec_pause[presented] > 0) begin
          atom_valid = 1'b0;
          rec_pause[presented] -= 1;
        end else if (presented < rec_kind.size() && pick(1, 100) <= valid_percent) begin
          present(presented);
          presented++;
        end else begin
          atom_valid = 1'b0;
        end
      end

      // Hold the return path off for the case's hold, or in random stretches
      ready_left--;
      if (hold_cycles > 0) begin
        force_ready = cycle >= hold_cycles;
      end else if (ready_left <= 0) begin
        if (force_ready && ready_low_max > 0) begin
          force_ready = 1'b0;
          ready_left = pick(1, ready_low_max);
        end else begin
          force_ready = 1'b1;
          ready_left = pick(1, ready_high_max);
        end
      end
    end

    // Results
    if (cycle >= TIMEOUT) begin
      $error("timeout after %0d cycles: %0d of %0d records taken, %0d returns, idle %b",
             cycle, taken, rec_kind.size(), returns_seen, idle);
      errors++;
    end
    if (hold_cycles > 0 && cycle < hold_cycles + hold_within) begin
      $error("case ended at cycle %0d, before the returns due after the hold were counted", cycle);
      errors++;
    end
    if (returns_seen != expected_return_count) begin
      $error("%0d returns, %0d expected", returns_seen, expected_return_count);
      errors++;
    end
    foreach (expected_returns[missing]) begin
      if (expected_returns[missing] != 0) begin
        $error("return slot %0d force %h not seen", missing[82:72], missing[71:0]);
        errors++;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (got_sum[slot][axis] != expected_sum[slot][axis]) begin
          $error("slot %0d axis %0d: sum %010h, model %010h", slot, axis,
                 got_sum[slot][axis], expected_sum[slot][axis]);
          errors++;
        end
      end
    end
`ifndef PORTS_ONLY
    if (pairs_seen != expected_pairs) begin
      $error("%0d pairs issued, %0d expected", pairs_seen, expected_pairs);
      errors++;
    end
    if (expected_span >= 0) begin
      $display("pairs %0d over %0d cycles from first to last issue, %0d allowed",
               pairs_seen, last_pair_cycle - first_pair_cycle, expected_span);
      if (last_pair_cycle - first_pair_cycle > expected_span) begin
        $error("pair rate below one every other cycle");
        errors++;
      end
    end
`endif
    if (errors != 0) begin
      $display("case %s FAILED with %0d errors", case_name, errors);
    end else begin
      $display("case %s passed: %0d cycles, %0d pairs, %0d returns, return FIFO peak %0d",
               case_name, cycle, pairs_seen, returns_seen, peak_used);
    end
  endtask

  // Run one case, or every case of the suite with a reset between them
  int failed_cases = 0;

  initial begin
    if ($test$plusargs("suite")) begin
      for (int stall = 0; stall < 2; stall++) begin
        foreach (SUITE[k]) begin
          run_case($sformatf("tests/cases/tile/%s.txt", SUITE[k]), stall);
          failed_cases += int'(errors != 0);
        end
      end
      foreach (DIRECTED[k]) begin
        run_case($sformatf("tb/unit/cases/%s.txt", DIRECTED[k]));
        failed_cases += int'(errors != 0);
      end
      $display("%0d of %0d tile cases failed", failed_cases, 2 * $size(SUITE) + $size(DIRECTED));
      if (failed_cases == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
    end else if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no case file given (+case=FILE or +suite)");
    end else begin
      run_case(case_path);
      if (errors != 0) begin
        $fatal(1, "case %s FAILED with %0d errors", case_name, errors);
      end
    end
    $finish;
  end

endmodule
