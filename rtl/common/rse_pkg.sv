// Solvang-RSE package

package rse_pkg;

  // Array size
  localparam int TILES = 12;

  // Scan chains
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 8;
  localparam int TOP_AXI_CHAINS = 2;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CORE_CHAINS + TOP_AXI_CHAINS;

  // Tile record kinds
  localparam logic [1:0] KIND_HOME = 2'd0;
  localparam logic [1:0] KIND_NEIGHBOR = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  // Pair pipeline, cycles from in_valid to out_valid
  localparam int PAIR_PIPE_LATENCY = 49;

  // Round-to-nearest-even carry of value >> shift, for shift from 1 to 63
  function automatic logic round_up(input logic [63:0] value, input int shift);
    logic [63:0] below;
    below = value & ((64'd1 << ((shift - 1) & 63)) - 64'd1);
    return value[(shift - 1) & 63] & (value[shift & 63] | (below != 64'd0));
  endfunction

  // Round-to-nearest-even carry of value >> shift, with the bits below the half given as sticky
  function automatic logic round_carry(input logic [63:0] value, input int shift, input logic sticky);
    return value[(shift - 1) & 63] & (value[shift & 63] | sticky);
  endfunction

  // Trailing zero bits, 64 for zero
  function automatic int trailing_zeros(input logic [63:0] value);
    int count;
    count = 64;
    for (int index = 63; index >= 0; index--) begin
      if (value[index]) begin
        count = index;
      end
    end
    return count;
  endfunction

  // Find whether a * b has a one below bit 'bits'. The low bits of a product are all zero
  // exactly when the operands' trailing zeros add up to that many, so the sticky bit is
  // ready with the product and not after it.
  function automatic logic product_sticky(input logic [63:0] a, input logic [63:0] b, input int bits);
    return trailing_zeros(a) + trailing_zeros(b) < bits;
  endfunction

endpackage
