// Release 1.1 tile against the current tile

`timescale 1ns / 1ps

module rse_compare_tb;

  localparam int PROGRESS = 500000;
  localparam int PORT_WIDTH = 94;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        cfg_capture;
  logic [31:0] cfg_cutoff_sq;
  logic [15:0] cfg_alpha;
  logic [15:0] cfg_ewald_k;
  logic        atom_valid;
  logic [1:0]  atom_kind;
  logic [3:0]  atom_entry;
  logic [4:0]  atom_pairs;
  logic [10:0] atom_slot;
  logic [23:0] atom_x;
  logic [23:0] atom_y;
  logic [23:0] atom_z;
  logic [15:0] atom_q;
  logic        force_ready;
  logic        compare_on;
  rse_compare_pkg::run_class_t run_class;
  logic        run_paced;

  real period_ns = 0.709;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // Outputs of each tile, in the checker's field order
  logic [7:0]  reference_scan_out;
  logic        reference_atom_ready;
  logic        reference_force_valid;
  logic [10:0] reference_force_slot;
  logic [23:0] reference_force_fx;
  logic [23:0] reference_force_fy;
  logic [23:0] reference_force_fz;
  logic        reference_idle;
  logic [7:0]  current_scan_out;
  logic        current_atom_ready;
  logic        current_force_valid;
  logic [10:0] current_force_slot;
  logic [23:0] current_force_fx;
  logic [23:0] current_force_fy;
  logic [23:0] current_force_fz;
  logic        current_idle;

  rse11_rse_tile u_release11 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out),
    .cfg_capture   (cfg_capture),
    .cfg_cutoff_sq (cfg_cutoff_sq),
    .cfg_alpha     (cfg_alpha),
    .cfg_ewald_k   (cfg_ewald_k),
    .atom_valid    (atom_valid),
    .atom_ready    (reference_atom_ready),
    .atom_kind     (atom_kind),
    .atom_entry    (atom_entry),
    .atom_pairs    (atom_pairs),
    .atom_slot     (atom_slot),
    .atom_x        (atom_x),
    .atom_y        (atom_y),
    .atom_z        (atom_z),
    .atom_q        (atom_q),
    .force_valid   (reference_force_valid),
    .force_ready   (force_ready),
    .force_slot    (reference_force_slot),
    .force_fx      (reference_force_fx),
    .force_fy      (reference_force_fy),
    .force_fz      (reference_force_fz),
    .idle          (reference_idle)
  );

  rse_tile u_current (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (current_scan_out),
    .cfg_capture   (cfg_capture),
    .cfg_cutoff_sq (cfg_cutoff_sq),
    .cfg_alpha     (cfg_alpha),
    .cfg_ewald_k   (cfg_ewald_k),
    .atom_valid    (atom_valid),
    .atom_ready    (current_atom_ready),
    .atom_kind     (atom_kind),
    .atom_entry    (atom_entry),
    .atom_pairs    (atom_pairs),
    .atom_slot     (atom_slot),
    .atom_x        (atom_x),
    .atom_y        (atom_y),
    .atom_z        (atom_z),
    .atom_q        (atom_q),
    .force_valid   (current_force_valid),
    .force_ready   (force_ready),
    .force_slot    (current_force_slot),
    .force_fx      (current_force_fx),
    .force_fy      (current_force_fy),
    .force_fz      (current_force_fz),
    .idle          (current_idle)
  );

  // Stimulus follows the release's handshakes, so a difference shows at once
  rse_compare_driver u_driver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .cfg_capture   (cfg_capture),
    .cfg_cutoff_sq (cfg_cutoff_sq),
    .cfg_alpha     (cfg_alpha),
    .cfg_ewald_k   (cfg_ewald_k),
    .atom_valid    (atom_valid),
    .atom_ready    (reference_atom_ready),
    .atom_kind     (atom_kind),
    .atom_entry    (atom_entry),
    .atom_pairs    (atom_pairs),
    .atom_slot     (atom_slot),
    .atom_x        (atom_x),
    .atom_y        (atom_y),
    .atom_z        (atom_z),
    .atom_q        (atom_q),
    .force_valid   (reference_force_valid),
    .force_ready   (force_ready),
    .idle          (reference_idle),
    .compare_on    (compare_on),
    .run_class     (run_class),
    .run_paced     (run_paced)
  );

  // Count the pairs from the records at the ports, and check the returns of
  // the current tile
  rse_compare_census u_census (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_capture   (cfg_capture),
    .cfg_cutoff_sq (cfg_cutoff_sq),
    .run_class     (run_class),
    .run_paced     (run_paced),
    .atom_valid    (atom_valid),
    .atom_ready    (reference_atom_ready),
    .atom_kind     (atom_kind),
    .atom_entry    (atom_entry),
    .atom_pairs    (atom_pairs),
    .atom_slot     (atom_slot),
    .atom_x        (atom_x),
    .atom_y        (atom_y),
    .atom_z        (atom_z),
    .force_valid   (current_force_valid),
    .force_ready   (force_ready),
    .force_slot    (current_force_slot),
    .force_fx      (current_force_fx),
    .force_fy      (current_force_fy),
    .force_fz      (current_force_fz),
    .idle          (reference_idle)
  );

  rse_compare_checker #(
    .WIDTH (PORT_WIDTH)
  ) u_checker (
    .clk         (clk),
    .compare_on  (compare_on),
    .force_ready (force_ready),
    .reference   ({reference_scan_out, reference_atom_ready, reference_force_valid, reference_force_slot,
                   reference_force_fx, reference_force_fy, reference_force_fz, reference_idle}),
    .current     ({current_scan_out, current_atom_ready, current_force_valid, current_force_slot,
                   current_force_fx, current_force_fy, current_force_fz, current_idle})
  );

  longint cycles = 0;
  longint seed = 1;
  longint stop_after = 10;
  longint edges = 0;
  longint next_progress = PROGRESS;
  longint census_cycles = 1000000;
  int     census_failures;

  task automatic report(string label);
    $display("compare: %0d cycles %s, %0d mismatches, %0d runs, %0d resets (%0d of the minimum length), %0d records, %0d pairs, %0d clamp records, %0d returns (%0d nonzero), %0d cycles with unknown bits",
             u_checker.compared, label, u_checker.mismatches, u_driver.runs, u_driver.resets,
             u_driver.resets_minimum, u_driver.records_taken, u_driver.pairs_taken,
             u_driver.clamp_records, u_checker.returns, u_checker.returns_nonzero, u_checker.unknown);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $fatal(1, "compare: no cycle count given (+cycles=N)");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stop_after=%d", stop_after));
    void'($value$plusargs("census_cycles=%d", census_cycles));
    $display("compare: seed %0d, %0d cycles to compare", seed, cycles);

    // Run until the count is reached or the mismatches pass the limit
    while (u_checker.compared < cycles && u_checker.mismatches < stop_after && edges < cycles + 1000) begin
      @(posedge clk);
      edges++;
      if (u_checker.compared >= next_progress) begin
        report("so far");
        next_progress += PROGRESS;
      end
    end

    report("compared");
    $display("compare: %0d HOME, %0d NEIGHBOR and %0d FLUSH records taken, %0d runs with ALPHA 0",
             u_driver.homes_taken, u_driver.neighbors_taken, u_driver.flushes_taken,
             u_driver.alpha_zero_runs);
    $display("compare: %0d records placed at the cutoff, %0d placed outside after a reset, %0d paced",
             u_driver.edge_records, u_driver.outside_first_records, u_driver.paced_records);
    u_census.report();
    census_failures = u_census.failures(u_checker.compared >= census_cycles);
    if (u_checker.first_mismatch < 0) begin
      $display("compare: %0d cycles compared, %0d mismatches, seed %0d", u_checker.compared,
               u_checker.mismatches, seed);
    end else begin
      $display("compare: %0d cycles compared, %0d mismatches, seed %0d, first mismatch at cycle %0d",
               u_checker.compared, u_checker.mismatches, seed, u_checker.first_mismatch);
    end
    if (u_checker.mismatches != 0 || u_checker.compared < cycles || census_failures != 0) begin
      $display("compare FAIL");
      $fatal(1, "compare: %0d mismatches, %0d of %0d cycles compared, %0d census failures",
             u_checker.mismatches, u_checker.compared, cycles, census_failures);
    end
    $display("compare PASS");
    $finish;
  end

endmodule
