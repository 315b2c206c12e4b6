// Tile comparison stimulus

`timescale 1ns / 1ps

module rse_compare_driver (
  input  logic        clk,
  output logic        rst_n,
  output logic        scan_en,
  output logic [7:0]  scan_in,
  output logic        cfg_capture,
  output logic [31:0] cfg_cutoff_sq,
  output logic [15:0] cfg_alpha,
  output logic [15:0] cfg_ewald_k,
  output logic        atom_valid,
  input  logic        atom_ready,
  output logic [1:0]  atom_kind,
  output logic [3:0]  atom_entry,
  output logic [4:0]  atom_pairs,
  output logic [10:0] atom_slot,
  output logic [23:0] atom_x,
  output logic [23:0] atom_y,
  output logic [23:0] atom_z,
  output logic [15:0] atom_q,
  input  logic        force_valid,
  output logic        force_ready,
  input  logic        idle,
  output logic        compare_on,
  output rse_compare_pkg::run_class_t run_class,
  output logic        run_paced
);

  import rse_compare_pkg::*;

  localparam int ENTRIES = 16;
  localparam int RESET_MIN = 16;
  localparam logic [23:0] CLAMP_STEP = 24'h040000;
  localparam logic [23:0] HALF_BOX = 24'h800000;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  entry;
    logic [4:0]  pairs;
    logic [10:0] slot;
    logic [23:0] x;
    logic [23:0] y;
    logic [23:0] z;
    logic [15:0] q;
  } record_t;

  typedef enum {RUN_WAIT, RUN_RECORDS, RUN_FLUSHED} run_state_t;

  // Count for the progress lines
  longint cycle = 0;
  longint runs = 0;
  longint resets = 0;
  longint resets_minimum = 0;
  longint records_taken = 0;
  longint homes_taken = 0;
  longint neighbors_taken = 0;
  longint flushes_taken = 0;
  longint pairs_taken = 0;
  longint clamp_records = 0;
  longint alpha_zero_runs = 0;
  longint edge_records = 0;
  longint outside_first_records = 0;
  longint paced_records = 0;

  longint unsigned seed = 1;
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  function automatic logic [23:0] random_bits24();
    return 24'(next_random() >> 11);
  endfunction

  function automatic logic [23:0] jitter(int spread);
    return 24'(pick(-spread, spread));
  endfunction

  // Draw a charge over the whole s16 range, with the extremes and zero
  function automatic logic [15:0] random_charge();
    int choice = pick(1, 100);
    if (choice <= 5) return 16'h8000;
    if (choice <= 10) return 16'h7fff;
    if (choice <= 13) return 16'h0000;
    return 16'(next_random() >> 20);
  endfunction

  // Run state
  record_t    pending [$];
  record_t    homes [ENTRIES];
  run_state_t run_state;
  int         batches_left;
  int         home_count;
  int         valid_percent;
  int         wait_cycles;
  int         ready_mode;
  int         ready_percent;
  int         ready_left;
  int         ready_high_max;
  int         ready_low_max;
  int         reset_left;
  int         reset_hold;
  longint     next_reset;
  logic [10:0] next_slot;
  logic [23:0] center [3];
  bit         will_take;
  bit         start_at_release;
  record_t    offered;
  int         class_weights [CLASSES] = '{15, 20, 15, 15, 10, 25};
  int         class_mask = (1 << CLASSES) - 1;
  int         class_ratio [CLASSES] = '{100, 466, 773, 1325, 0, 0};
  int         class_share [CLASSES] = '{0, 40, 150, 500, 1000, 500};
  bit         cube_geometry;
  int         cube_half;
  bit         outside_first;
  bit         first_batch;
  bit         last_inside;
  int         hold_left;

  function automatic run_class_t draw_class();
    int total = 0;
    int choice;
    for (int index = 0; index < CLASSES; index++) begin
      if (class_mask[index]) total += class_weights[index];
    end
    choice = pick(1, total);
    for (int index = 0; index < CLASSES; index++) begin
      if (class_mask[index]) begin
        if (choice <= class_weights[index]) return run_class_t'(index);
        choice -= class_weights[index];
      end
    end
    return CLASS_CORNERS;
  endfunction

  // Set the cutoff radius to a ratio (per mille) of the cube's half side. Atoms
  // are uniform in the cube, so each axis of a displacement is triangular over
  // twice the half side, and the ratios 100, 466, 773 and 1325 put about 0.05%,
  // 4%, 15% and 50% of the pairs inside.
  function automatic logic [31:0] ratio_cutoff(int ratio);
    longint unsigned radius = longint'(cube_half) * longint'(ratio) / 1000;
    return 32'((radius * radius) >> 16);
  endfunction

  // Draw a run's class, cutoff and geometry, with the corners of each register
  task automatic new_configuration();
    int choice;
    longint unsigned bound;

    run_class = draw_class();
    choice = pick(13, 20);
    cube_half = pick(1 << choice, (2 << choice) - 1);
    cube_geometry = run_class != CLASS_CORNERS;
    case (run_class)
      CLASS_NONE: cfg_cutoff_sq = pick(0, 1) ? 32'd0 : ratio_cutoff(class_ratio[CLASS_NONE]);
      CLASS_WORKLOAD, CLASS_CELLS, CLASS_HALF: cfg_cutoff_sq = ratio_cutoff(class_ratio[run_class]);
      CLASS_ALL: begin
        // Above the largest r2 of the cube, or all ones for any geometry
        cube_geometry = pick(0, 1);
        bound = (longint'(12) * longint'(cube_half) * longint'(cube_half)) >> 16;
        cfg_cutoff_sq = cube_geometry && pick(0, 1) ? 32'(bound + 1 + longint'(pick(0, 1000))) : 32'hffffffff;
      end
      default: begin
        choice = pick(1, 100);
        if (choice <= 35) cfg_cutoff_sq = 32'(next_random() >> 17);
        else if (choice <= 65) cfg_cutoff_sq = 32'(pick(1 << 22, 1 << 30));
        else if (choice <= 80) cfg_cutoff_sq = 32'(pick(0, 1 << 20));
        else if (choice <= 90) cfg_cutoff_sq = 32'((1 << 20) + pick(-1, 1));
        else cfg_cutoff_sq = 32'd0;
      end
    endcase

    choice = pick(1, 100);
    if (choice <= 20) cfg_alpha = 16'd0;
    else if (choice <= 30) cfg_alpha = 16'hffff;
    else if (choice <= 65) cfg_alpha = 16'(next_random() >> 30);
    else cfg_alpha = 16'(pick(20000, 60000));
    alpha_zero_runs += longint'(cfg_alpha == 16'd0);

    // Mostly the Ewald value 2 alpha / sqrt(pi) in F10, else any value
    choice = pick(1, 100);
    if (choice <= 10) cfg_ewald_k = 16'd0;
    else if (choice <= 20) cfg_ewald_k = 16'hffff;
    else if (choice <= 50) cfg_ewald_k = 16'(next_random() >> 40);
    else cfg_ewald_k = 16'(int'(real'(cfg_alpha) * 0.5641895835));
  endtask

  // Draw a run's record gaps and the return path's back-pressure
  task automatic new_traffic();
    int choice;

    choice = pick(1, 6);
    valid_percent = choice <= 2 ? 100 : choice == 3 ? 90 : choice == 4 ? 60 : choice == 5 ? 30 : 10;
    ready_mode = pick(0, 3);
    ready_percent = pick(5, 95);
    choice = pick(1, 4);
    ready_high_max = choice == 1 ? 4 : choice == 2 ? 40 : choice == 3 ? 1 : 20;
    ready_low_max = choice == 1 ? 200 : choice == 2 ? 30 : choice == 3 ? 400 : 10;
    ready_left = 1;

    // Pace one-pair records 1, 2, 3 or 5 cycles apart with the return path
    // open, so that their returns show the issue gaps
    run_paced = pick(1, 5) == 1;
    if (run_paced) begin
      valid_percent = 100;
      ready_mode = 0;
    end
    hold_left = 0;
  endtask

  // Place a neighbor around a home atom, in classes of distance
  task automatic place_neighbor(input record_t home, output logic [23:0] x, output logic [23:0] y,
                                output logic [23:0] z, output bit clamp);
    int choice = pick(1, 100);
    int axis;
    logic [23:0] step;

    clamp = 1'b0;
    x = home.x;
    y = home.y;
    z = home.z;
    if (choice <= 8) begin
      // Same position, r2 = 0
      clamp = 1'b1;
    end else if (choice <= 18) begin
      // Exactly at the clamp, r2 = R2_MIN
      axis = pick(0, 2);
      step = pick(0, 1) ? CLAMP_STEP : -CLAMP_STEP;
      if (axis == 0) x += step;
      else if (axis == 1) y += step;
      else z += step;
      clamp = 1'b1;
    end else if (choice <= 24) begin
      // Just off the clamp on one axis
      axis = pick(0, 2);
      step = CLAMP_STEP + jitter(16);
      if (pick(0, 1)) step = -step;
      if (axis == 0) x += step;
      else if (axis == 1) y += step;
      else z += step;
      clamp = 1'b1;
    end else if (choice <= 30) begin
      // Inside the clamp on every axis
      x += jitter(1 << 17);
      y += jitter(1 << 17);
      z += jitter(1 << 17);
      clamp = 1'b1;
    end else if (choice <= 36) begin
      // Half a box on some axes, where the minimum image is ambiguous
      x += pick(0, 1) ? HALF_BOX : jitter(1 << 20);
      y += pick(0, 1) ? HALF_BOX : jitter(1 << 20);
      z += pick(0, 1) ? HALF_BOX : jitter(1 << 20);
    end else if (choice <= 75) begin
      x += jitter(1 << 21);
      y += jitter(1 << 21);
      z += jitter(1 << 21);
    end else begin
      x = random_bits24();
      y = random_bits24();
      z = random_bits24();
    end
  endtask

  function automatic record_t make_record(logic [1:0] kind, logic [3:0] entry, logic [4:0] pairs,
                                          logic [10:0] slot, logic [23:0] x, logic [23:0] y,
                                          logic [23:0] z, logic [15:0] q);
    record_t record;
    record.kind = kind;
    record.entry = entry;
    record.pairs = pairs;
    record.slot = slot;
    record.x = x;
    record.y = y;
    record.z = z;
    record.q = q;
    return record;
  endfunction

  function automatic bit within_cutoff(logic [23:0] home [3], logic [23:0] neighbor [3]);
    return cutoff_term(square_distance(home, neighbor)) < longint'(cfg_cutoff_sq);
  endfunction

  function automatic logic [23:0] position_of(record_t record, int axis);
    return axis == 0 ? record.x : axis == 1 ? record.y : record.z;
  endfunction

  // Place an atom at exactly the given r2[47:16] from a home atom, on random
  // axes and signs
  function automatic bit place_at(record_t home, longint unsigned target, output logic [23:0] place [3]);
    longint unsigned length [3];
    longint unsigned limit = pick(0, 1) ? DISPLACEMENT_MAX : longint'(pick(0, 1 << 22));
    int first = pick(0, 2);
    int second = (first + pick(1, 2)) % 3;
    int axes [3];
    logic [23:0] step;

    if (!displacement_for(target, limit, length) && !displacement_for(target, DISPLACEMENT_MAX, length)) begin
      return 1'b0;
    end
    axes[first] = 0;
    axes[second] = 1;
    axes[3 - first - second] = 2;
    for (int axis = 0; axis < 3; axis++) begin
      step = 24'(length[axes[axis]]);
      place[axis] = position_of(home, axis) - (pick(0, 1) ? step : -step);
    end
    return 1'b1;
  endfunction

  // Place an atom outside the cutoff of each of the first home atoms
  function automatic bit place_outside(int pairs, output logic [23:0] place [3]);
    logic [23:0] home [3];
    bit found;
    if (run_class == CLASS_ALL) return 1'b0;
    for (int attempt = 0; attempt < 64; attempt++) begin
      for (int axis = 0; axis < 3; axis++) begin
        place[axis] = pick(0, 1) ? random_bits24() : center[axis] + jitter(4 * cube_half);
      end
      found = 1'b1;
      for (int entry = 0; entry < pairs; entry++) begin
        home = '{homes[entry].x, homes[entry].y, homes[entry].z};
        found &= !within_cutoff(home, place);
      end
      if (found) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Place a neighbor at, just inside or just outside the cutoff of one home atom
  function automatic bit place_edge(output record_t record);
    int entry = pick(0, home_count - 1);
    longint target = longint'(cfg_cutoff_sq) + longint'(pick(-1, 1));
    logic [23:0] place [3];

    if (run_class == CLASS_ALL || target < 0) return 1'b0;
    if (!place_at(homes[entry], longint'(target), place)) return 1'b0;
    record = make_record(rse_pkg::KIND_NEIGHBOR, 4'd0, 5'(pick(entry + 1, home_count)), next_slot,
                         place[0], place[1], place[2], random_charge());
    return 1'b1;
  endfunction

  // Place a paced neighbor inside or outside entry 0's cutoff, at the class's
  // share, and at an even share mostly the opposite of the one before
  function automatic bit place_paced(output record_t record);
    longint unsigned cutoff = longint'(cfg_cutoff_sq);
    longint unsigned target;
    logic [23:0] place [3];
    int share = class_share[run_class];
    bit want_inside = share == 500 && pick(1, 10) <= 7 ? !last_inside : pick(1, 1000) <= share;

    if (cutoff == 0) want_inside = 1'b0;
    if (cfg_cutoff_sq == 32'hffffffff) want_inside = 1'b1;
    target = want_inside ? next_random() % cutoff : cutoff + next_random() % (cutoff + 64);
    if (target > (longint'(3) << 30)) target = want_inside ? next_random() % (longint'(3) << 30) : cutoff;
    if (!place_at(homes[0], target, place)) return 1'b0;
    last_inside = want_inside;
    record = make_record(rse_pkg::KIND_NEIGHBOR, 4'd0, 5'd1, next_slot, place[0], place[1], place[2],
                         random_charge());
    return 1'b1;
  endfunction

  // Queue one home batch as the sequencer sends it: its atoms, its own pairs, then neighbors
  task automatic queue_batch();
    int spread;
    int neighbors;
    int pairs;
    int choice;
    int leading_outside;
    bit clamp;
    record_t record;
    logic [23:0] x;
    logic [23:0] y;
    logic [23:0] z;
    logic [23:0] place [3];

    home_count = pick(1, 3) == 1 ? ENTRIES : pick(1, ENTRIES);
    for (int axis = 0; axis < 3; axis++) begin
      center[axis] = random_bits24();
    end
    choice = pick(1, 4);
    spread = choice == 1 ? (1 << 10) : choice == 2 ? (1 << 18) : choice == 3 ? (1 << 21) : (1 << 23);
    if (cube_geometry) spread = cube_half;

    // Write the home atoms into entries 0 to n - 1
    for (int entry = 0; entry < home_count; entry++) begin
      homes[entry] = make_record(rse_pkg::KIND_HOME, 4'(entry), 5'd0, next_slot,
                                 center[0] + jitter(spread), center[1] + jitter(spread),
                                 center[2] + jitter(spread), random_charge());
      next_slot++;
      pending.push_back(homes[entry]);
    end

    // Paced batches pair one neighbor at a time with entry 0
    if (run_paced) begin
      neighbors = pick(8, 40);
      for (int index = 0; index < neighbors; index++) begin
        if (place_paced(record)) begin
          pending.push_back(record);
          paced_records++;
          next_slot++;
        end
      end
      first_batch = 1'b0;
      return;
    end

    // Send the atom at position p with p pairs, except where the first pairs
    // after a reset must be outside
    if (pick(1, 100) <= 70 && !(outside_first && first_batch)) begin
      for (int position = 1; position < home_count; position++) begin
        record_t own = homes[position];
        own.kind = rse_pkg::KIND_NEIGHBOR;
        own.entry = 4'd0;
        own.pairs = 5'(position);
        pending.push_back(own);
      end
    end

    // Lead with neighbors outside every cutoff after some resets
    leading_outside = outside_first && first_batch ? pick(1, 4) : 0;
    for (int index = 0; index < leading_outside; index++) begin
      if (place_outside(home_count, place)) begin
        pending.push_back(make_record(rse_pkg::KIND_NEIGHBOR, 4'd0, 5'(home_count), next_slot,
                                      place[0], place[1], place[2], random_charge()));
        outside_first_records++;
        next_slot++;
      end
    end
    first_batch = 1'b0;

    // Send neighbor atoms, most with a pair for every home atom and some at the cutoff
    neighbors = pick(0, 40);
    for (int index = 0; index < neighbors; index++) begin
      if (pick(1, 10) == 1 && place_edge(record)) begin
        pending.push_back(record);
        edge_records++;
        next_slot++;
        continue;
      end
      choice = pick(1, 100);
      pairs = choice <= 5 ? 0 : choice <= 20 ? pick(1, home_count) : home_count;
      if (cube_geometry) begin
        x = center[0] + jitter(cube_half);
        y = center[1] + jitter(cube_half);
        z = center[2] + jitter(cube_half);
        clamp = 1'b0;
      end else begin
        place_neighbor(homes[pick(0, home_count - 1)], x, y, z, clamp);
      end
      clamp_records += longint'(clamp);
      pending.push_back(make_record(rse_pkg::KIND_NEIGHBOR, 4'd0, 5'(pairs), next_slot, x, y, z,
                                    random_charge()));
      next_slot++;
    end
  endtask

  // Hold the return path off
  task automatic drive_force_ready();
    case (ready_mode)
      0: force_ready = 1'b1;
      1: force_ready = pick(1, 100) <= ready_percent;
      default: begin
        ready_left--;
        if (ready_left <= 0) begin
          if (force_ready) begin
            force_ready = 1'b0;
            ready_left = pick(1, ready_low_max);
          end else begin
            force_ready = 1'b1;
            ready_left = pick(1, ready_high_max);
          end
        end
      end
    endcase
  endtask

  // Reset in mid-traffic, half of the resets at the minimum length
  task automatic schedule_reset();
    next_reset = cycle + longint'(pick(1, 5) == 1 ? pick(300, 5000) : pick(5000, 60000));
  endtask

  task automatic start_reset();
    int choice = pick(1, 10);
    reset_left = choice <= 5 ? RESET_MIN : choice <= 8 ? pick(RESET_MIN + 1, 40) : pick(41, 400);
    resets_minimum += longint'(reset_left == RESET_MIN);
    reset_hold = pick(0, 3);
    resets++;
    rst_n = 1'b0;
    cfg_capture = 1'b0;
    pending.delete();
    run_state = RUN_WAIT;
    wait_cycles = pick(0, 20);
    outside_first = pick(0, 1);
    first_batch = 1'b1;
  endtask

  // Count what the last edge took
  task automatic account(input record_t record);
    records_taken++;
    case (record.kind)
      rse_pkg::KIND_HOME: homes_taken++;
      rse_pkg::KIND_NEIGHBOR: begin
        neighbors_taken++;
        pairs_taken += longint'(record.pairs);
      end
      default: flushes_taken++;
    endcase
  endtask

  initial begin
    int choice;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("classes=%h", class_mask));
    if ((class_mask & ((1 << CLASSES) - 1)) == 0) $fatal(1, "compare: no run class in +classes=%h", class_mask);
    random_state = 64'h9e3779b97f4a7c15 ^ (seed * 64'hbf58476d1ce4e5b9);
    if (random_state == 0) random_state = 1;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_capture = 1'b0;
    cfg_cutoff_sq = '0;
    cfg_alpha = '0;
    cfg_ewald_k = '0;
    atom_valid = 1'b0;
    {atom_kind, atom_entry, atom_pairs, atom_slot, atom_x, atom_y, atom_z, atom_q} = '0;
    force_ready = 1'b0;
    compare_on = 1'b0;
    will_take = 1'b0;
    start_at_release = 1'b0;
    run_class = CLASS_CORNERS;
    run_paced = 1'b0;
    outside_first = pick(0, 1);
    first_batch = 1'b1;
    last_inside = 1'b0;
    run_state = RUN_WAIT;
    wait_cycles = 0;
    new_traffic();

    // Hold the power-up reset
    reset_left = RESET_MIN + pick(0, 24);
    reset_hold = 0;
    schedule_reset();

    forever begin
      @(negedge clk);
      cycle++;

      // Compare from the third edge of the first reset on, when the outputs are defined
      if (cycle == 3) begin
        compare_on = 1'b1;
      end

      // Count a record taken on the edge just passed
      if (will_take) begin
        account(offered);
        atom_valid = 1'b0;
        if (run_paced) begin
          choice = pick(0, 3);
          hold_left = choice == 3 ? 4 : choice;
        end
        if (offered.kind == rse_pkg::KIND_FLUSH) begin
          run_state = RUN_WAIT;
          wait_cycles = pick(0, 20);
        end
      end
      cfg_capture = 1'b0;
      scan_in = 8'(next_random() >> 3);

      if (reset_left > 0) begin
        // Keep an offered record for a few cycles of the reset
        reset_left--;
        if (reset_hold > 0) begin
          reset_hold--;
        end else begin
          atom_valid = 1'b0;
        end
        if (reset_left == 0) begin
          rst_n = 1'b1;
        end

        // Nothing is in flight after a reset, so a run can start while the
        // tile's own reset stage still holds it
        if (reset_left == 0 && pick(0, 1)) begin
          start_at_release = 1'b1;
          wait_cycles = 0;
        end
      end else if (cycle >= next_reset) begin
        start_reset();
        schedule_reset();
      end

      // Start runs and send records from the cycle in which the reset pin rises
      if (rst_n) begin
        case (run_state)
          RUN_WAIT: begin
            if ((idle || start_at_release) && !atom_valid) begin
              start_at_release = 1'b0;
              if (wait_cycles > 0) begin
                wait_cycles--;
              end else begin
                // Copy the configuration, then send a run's batches and its FLUSH
                new_configuration();
                new_traffic();
                cfg_capture = 1'b1;
                batches_left = pick(1, 8) == 1 ? 0 : pick(1, 6);
                next_slot = 11'(pick(0, 2047));
                run_state = RUN_RECORDS;
                runs++;
              end
            end
          end
          RUN_RECORDS: begin
            if (pending.size() == 0) begin
              if (batches_left > 0) begin
                queue_batch();
                batches_left--;
              end else begin
                pending.push_back(make_record(rse_pkg::KIND_FLUSH, 4'd0, 5'd0, 11'd0, 24'd0, 24'd0,
                                              24'd0, 16'd0));
                run_state = RUN_FLUSHED;
              end
            end
          end
          default: ;
        endcase

        // Offer the next record, with random gaps
        if (hold_left > 0) begin
          hold_left--;
        end else if (!atom_valid && pending.size() != 0 && !(cfg_capture && pick(0, 1))
                     && pick(1, 100) <= valid_percent) begin
          offered = pending.pop_front();
          atom_valid = 1'b1;
          {atom_kind, atom_entry, atom_pairs, atom_slot, atom_x, atom_y, atom_z, atom_q} = offered;
        end
      end

      drive_force_ready();

      // The tile's ready is a flop, so it holds until the next edge
      will_take = atom_valid && atom_ready;
    end
  end

endmodule
