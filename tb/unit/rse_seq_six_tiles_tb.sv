// Sequencer testbench at six tiles

`timescale 1ps / 1ps

module rse_seq_six_tiles_tb;

  rse_seq_tb #(
    .TILES (6)
  ) bench ();

endmodule
