// Reset synchronizer

module rse_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  // The kit has no scan flop with an asynchronous reset, so the raw reset
  // enters the first stage as data. Assertion is therefore also seen two
  // edges late, and the clock must run while the reset is low.
  always_ff @(posedge clk) begin
    stage1_n <= raw_rst_n;
    stage2_n <= stage1_n;
  end

  assign rst_n = stage2_n;

endmodule
