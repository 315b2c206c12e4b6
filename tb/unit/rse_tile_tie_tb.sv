// Pair tile rounding tie testbench

`timescale 1ns / 1ps

module rse_tile_tie_tb;

  localparam int CASES = 3;
  localparam int FIELDS = 21;
  localparam int RETURNS = 2;
  localparam int RESET_CYCLES = 16;
  localparam int CASE_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam string CASE_FILE = "tests/cases/tile_tie/cases.hex";

  localparam logic [1:0] KIND_HOME = 2'd0;
  localparam logic [1:0] KIND_NEIGHBOR = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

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

  // Watchdog
  int total_cycles = 0;

  always @(posedge clk) begin
    total_cycles++;
    if (total_cycles == WATCHDOG_CYCLES) begin
      $error("watchdog: no end after %0d cycles", total_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Case words, one row of FIELDS for each case
  logic [31:0] words [CASES * FIELDS];

  logic [1:0]  rec_kind [3];
  logic [3:0]  rec_entry [3];
  logic [4:0]  rec_pairs [3];
  logic [10:0] rec_slot [3];
  logic [23:0] rec_x [3];
  logic [23:0] rec_y [3];
  logic [23:0] rec_z [3];
  logic [15:0] rec_q [3];
  logic [82:0] expected [RETURNS];

  int unsigned random_state;
  bit          random_ready;
  int          errors = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [31:0] word(int number, int field);
    return words[number * FIELDS + field];
  endfunction

  // Set up the home, neighbor and flush records of one case
  task automatic load_case(int number);
    for (int side = 0; side < 2; side++) begin
      rec_kind[side] = side == 0 ? KIND_HOME : KIND_NEIGHBOR;
      rec_entry[side] = 4'd0;
      rec_pairs[side] = side == 0 ? 5'd0 : 5'd1;
      rec_slot[side] = 11'(word(number, 3 + 5 * side));
      rec_x[side] = 24'(word(number, 4 + 5 * side));
      rec_y[side] = 24'(word(number, 5 + 5 * side));
      rec_z[side] = 24'(word(number, 6 + 5 * side));
      rec_q[side] = 16'(word(number, 7 + 5 * side));
    end
    rec_kind[2] = KIND_FLUSH;
    rec_entry[2] = '0;
    rec_pairs[2] = '0;
    rec_slot[2] = '0;
    rec_x[2] = '0;
    rec_y[2] = '0;
    rec_z[2] = '0;
    rec_q[2] = '0;
    for (int index = 0; index < RETURNS; index++) begin
      expected[index] = {11'(word(number, 13 + 4 * index)), 24'(word(number, 14 + 4 * index)),
                         24'(word(number, 15 + 4 * index)), 24'(word(number, 16 + 4 * index))};
    end
  endtask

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

  // Run one case from reset and check its returns in order
  task automatic run_case(int number);
    int          cycle;
    int          taken;
    int          presented;
    int          returns_seen;
    int          idle_cycles;
    int          held_cycles;
    int          case_errors;
    bit          record_taken;
    logic [82:0] got;

    load_case(number);
    case_errors = 0;

    // Reset, then the configuration and the first record together
    @(negedge clk);
    rst_n = 1'b0;
    atom_valid = 1'b0;
    force_ready = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_capture = 1'b1;
    cfg_cutoff_sq = word(number, 0);
    cfg_alpha = 16'(word(number, 1));
    cfg_ewald_k = 16'(word(number, 2));
    present(0);
    presented = 1;
    force_ready = !random_ready || next_random() % 4 == 0;

    cycle = 0;
    taken = 0;
    returns_seen = 0;
    idle_cycles = 0;
    held_cycles = 0;
    while (cycle < CASE_CYCLES) begin
      @(posedge clk);
      cycle++;

      if (cycle > 1 && $isunknown({atom_ready, force_valid, idle})) begin
        $error("case %0d cycle %0d: control output unknown", number, cycle);
        case_errors++;
      end

      record_taken = atom_valid && atom_ready;
      if (record_taken) begin
        taken++;
      end

      held_cycles += int'(force_valid && !force_ready);

      // Compare each return with the next one expected
      if (force_valid && force_ready) begin
        got = {force_slot, force_fx, force_fy, force_fz};
        if (returns_seen >= RETURNS) begin
          $error("case %0d cycle %0d: extra return slot %03h force %06h %06h %06h",
                 number, cycle, force_slot, force_fx, force_fy, force_fz);
          case_errors++;
        end else if (got !== expected[returns_seen]) begin
          $error("case %0d cycle %0d: return %0d slot %03h force %06h %06h %06h, model slot %03h force %06h %06h %06h",
                 number, cycle, returns_seen, force_slot, force_fx, force_fy, force_fz,
                 expected[returns_seen][82:72], expected[returns_seen][71:48],
                 expected[returns_seen][47:24], expected[returns_seen][23:0]);
          case_errors++;
        end else begin
          $display("case %0d cycle %0d: return %0d slot %03h force %06h %06h %06h matches",
                   number, cycle, returns_seen, force_slot, force_fx, force_fy, force_fz);
        end
        returns_seen++;
      end

      if (taken == 3 && idle && !force_valid) begin
        idle_cycles++;
        if (idle_cycles == 8) begin
          break;
        end
      end else begin
        idle_cycles = 0;
      end

      // Next record, with random gaps under back-pressure
      @(negedge clk);
      cfg_capture = 1'b0;
      if (record_taken || !atom_valid) begin
        if (presented < 3 && (!random_ready || next_random() % 3 != 0)) begin
          present(presented);
          presented++;
        end else begin
          atom_valid = 1'b0;
        end
      end
      force_ready = !random_ready || next_random() % 4 == 0;
    end

    if (cycle >= CASE_CYCLES) begin
      $error("case %0d: no end after %0d cycles, %0d of 3 records taken, %0d returns, idle %b",
             number, cycle, taken, returns_seen, idle);
      case_errors++;
    end
    if (returns_seen != RETURNS) begin
      $error("case %0d: %0d returns, %0d expected", number, returns_seen, RETURNS);
      case_errors++;
    end
    if (random_ready) begin
      $display("case %0d random ready: %0d cycles, %0d returns held for %0d cycles, %0d errors",
               number, cycle, returns_seen, held_cycles, case_errors);
    end else begin
      $display("case %0d ready high: %0d cycles, %0d returns, %0d errors",
               number, cycle, returns_seen, case_errors);
    end
    errors += case_errors;
  endtask

  int seed = 1;

  initial begin
    foreach (words[index]) begin
      words[index] = '1;
    end
    $readmemh(CASE_FILE, words);
    if (words[CASES * FIELDS - 1] > 32'hffffff) begin
      $error("case file %s holds fewer than %0d words", CASE_FILE, CASES * FIELDS);
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ seed;

    // Every case with the return path open, then under random back-pressure
    for (int pass = 0; pass < 2; pass++) begin
      random_ready = pass == 1;
      for (int number = 0; number < CASES; number++) begin
        run_case(number);
      end
    end

    $display("%0d errors in %0d case runs", errors, 2 * CASES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
