// Pair tile four-state reset bench

`timescale 1ns/1ps

module rse_tile_xcheck_tb;

  import rse_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int HOLD_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 5000;

  logic                   clk;
  logic                   rst_n;
  logic                   cfg_capture;
  logic                   atom_valid;
  logic                   atom_ready;
  logic [1:0]             atom_kind;
  logic [3:0]             atom_entry;
  logic [4:0]             atom_pairs;
  logic [10:0]            atom_slot;
  logic [23:0]            atom_x;
  logic [23:0]            atom_y;
  logic [23:0]            atom_z;
  logic [15:0]            atom_q;
  logic                   force_valid;
  logic                   force_ready;
  logic [10:0]            force_slot;
  logic [23:0]            force_fx;
  logic [23:0]            force_fy;
  logic [23:0]            force_fz;
  logic                   idle;
  logic [TILE_CHAINS-1:0] scan_out;

  rse_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .cfg_capture   (cfg_capture),
    .cfg_cutoff_sq (32'h170A_3D70),
    .cfg_alpha     (16'h1800),
    .cfg_ewald_k   (16'h0D8A),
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

  // Drive the 709 ps core clock
  initial begin
    clk = 1'b0;
    forever begin
      #0.355 clk = 1'b1;
      #0.354 clk = 1'b0;
    end
  end

  int cycles = 0;
  int control_unknown = 0;
  int data_unknown = 0;
  int returns = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  // Report the first few unknown values of each group
  function automatic void report_unknown(string what, ref int count);
    count++;
    if (count <= 5) begin
      $display("xcheck: %0t ps, cycle %0d: unknown %s", $realtime, cycles, what);
    end
  endfunction

  // Check every control output half a cycle after each edge, from the reset
  // taking hold on
  always @(negedge clk) begin
    armed <= armed || cycles >= HOLD_CYCLES;
    if (armed) begin
      if ($isunknown({atom_ready, force_valid, idle})) begin
        report_unknown($sformatf("control output (atom_ready %b force_valid %b idle %b)",
                                 atom_ready, force_valid, idle), control_unknown);
      end
      if (force_valid === 1'b1 && $isunknown({force_slot, force_fx, force_fy, force_fz})) begin
        report_unknown("return record with force_valid high", data_unknown);
      end
    end
    if (force_valid === 1'b1 && force_ready === 1'b1) begin
      returns++;
      $display("xcheck: return of slot %0d at cycle %0d, force %0d %0d %0d", force_slot, cycles,
               $signed(force_fx), $signed(force_fy), $signed(force_fz));
    end
  end

  task automatic send_record(input logic [1:0] kind, input int entry, input int pairs, input int slot,
                             input logic [23:0] x, input logic [23:0] y, input logic [23:0] z,
                             input logic [15:0] charge);
    bit taken;
    atom_kind = kind;
    atom_entry = 4'(entry);
    atom_pairs = 5'(pairs);
    atom_slot = 11'(slot);
    atom_x = x;
    atom_y = y;
    atom_z = z;
    atom_q = charge;
    atom_valid = 1'b1;
    do begin
      taken = atom_ready === 1'b1;
      @(negedge clk);
    end while (!taken);
    atom_valid = 1'b0;
  endtask

  // Stop a run that hangs
  initial begin
    wait (cycles == TIMEOUT_CYCLES);
    $error("xcheck: no end after %0d cycles", TIMEOUT_CYCLES);
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    int failures;

    // Hold every input at a known value, with the reset low
    rst_n = 1'b0;
    cfg_capture = 1'b0;
    atom_valid = 1'b0;
    atom_kind = '0;
    atom_entry = '0;
    atom_pairs = '0;
    atom_slot = '0;
    atom_x = '0;
    atom_y = '0;
    atom_z = '0;
    atom_q = '0;
    force_ready = 1'b0;
    @(negedge clk);
    $display("xcheck: outputs at the first falling edge: atom_ready %b force_valid %b idle %b",
             atom_ready, force_valid, idle);

    // Apply the reset for its minimum length
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at cycle %0d", cycles);
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xcheck: %0d idle cycles after the reset, idle %b, %0d unknown control values",
             IDLE_CYCLES, idle, control_unknown);

    // Pair two neighbor atoms with two home atoms, then flush. Both pairs of
    // the first neighbor lie outside the cutoff (0.45 and 0.35 of the box
    // against 0.3), so the first pairs after reset leave every gated
    // register of the pipeline unloaded.
    cfg_capture = 1'b1;
    @(negedge clk);
    cfg_capture = 1'b0;
    force_ready = 1'b1;
    send_record(KIND_HOME, 0, 0, 0, 24'd1677722, 24'd1677722, 24'd1677722, 16'h1000);
    send_record(KIND_HOME, 1, 0, 1, 24'd3355443, 24'd2013266, 24'd1677722, 16'hF000);
    send_record(KIND_NEIGHBOR, 0, 2, 3, 24'd9227469, 24'd1677722, 24'd1677722, 16'h0800);
    send_record(KIND_NEIGHBOR, 0, 2, 2, 24'd6710886, 24'd1845494, 24'd2013266, 16'h0800);
    send_record(KIND_FLUSH, 0, 0, 0, '0, '0, '0, '0);
    $display("xcheck: records sent at cycle %0d", cycles);
    do begin
      @(negedge clk);
    end while (idle !== 1'b1 || returns < 4);
    $display("xcheck: idle again at cycle %0d after %0d returns", cycles, returns);
    repeat (IDLE_CYCLES / 4) @(negedge clk);

    // Give the verdict
    failures = control_unknown + data_unknown;
    $display("xcheck: %0d cycles, %0d unknown control outputs, %0d unknown return records",
             cycles, control_unknown, data_unknown);
    if (returns != 4) begin
      $error("xcheck: %0d returns, expected 4", returns);
      failures++;
    end
    if (failures != 0) begin
      $error("xcheck: %0d findings", failures);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
