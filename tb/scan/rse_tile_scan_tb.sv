// Pair tile scan shift bench

`timescale 1ns/1ps

module rse_tile_scan_tb;

  import rse_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic                   clk = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // Hold the tile in shift mode with every functional input low
  rse_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_capture   (1'b0),
    .cfg_cutoff_sq (32'd0),
    .cfg_alpha     (16'd0),
    .cfg_ewald_k   (16'd0),
    .atom_valid    (1'b0),
    .atom_ready    (),
    .atom_kind     (2'd0),
    .atom_entry    (4'd0),
    .atom_pairs    (5'd0),
    .atom_slot     (11'd0),
    .atom_x        (24'd0),
    .atom_y        (24'd0),
    .atom_z        (24'd0),
    .atom_q        (16'd0),
    .force_valid   (),
    .force_ready   (1'b0),
    .force_slot    (),
    .force_fx      (),
    .force_fy      (),
    .force_fz      (),
    .idle          ()
  );

  scan_shift_checker #(
    .CHAINS (TILE_CHAINS)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
