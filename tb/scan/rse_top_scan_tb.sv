// Top level scan shift bench

`timescale 1ns/1ps

module rse_top_scan_tb;

  import rse_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic              tester_clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2) tester_clk = ~tester_clk;

  // Drive both clock pins from the tester clock, with every functional input low
  rse_top dut (
    .clk             (tester_clk),
    .axi_clk         (tester_clk),
    .rst_n           (1'b1),
    .axi_rst_n       (1'b1),
    .atom_in_valid   (1'b0),
    .atom_in_ready   (),
    .atom_in_data    (128'd0),
    .force_out_valid (),
    .force_out_ready (1'b0),
    .force_out_data  (),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (),
    .s_axi_awaddr    (12'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (),
    .s_axi_araddr    (12'd0),
    .s_axi_rvalid    (),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (),
    .s_axi_rresp     (),
    .irq             (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_checker #(
    .CHAINS (SCAN_CHAINS)
  ) u_checker (
    .clk      (tester_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
