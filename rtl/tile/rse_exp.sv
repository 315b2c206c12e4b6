// Pair tile Gaussian exponential

module rse_exp (
  input  logic        clk,
  input  logic [17:0] x,
  output logic [18:0] value
);

  import rse_pkg::round_up;

  // Base change and 2^-f polynomial
  localparam logic        [17:0] LOG2_E = 18'd189097;
  localparam logic signed [19:0] POLY_C0 = 20'sd262144;
  localparam logic signed [19:0] POLY_C1 = -20'sd181681;
  localparam logic signed [19:0] POLY_C2 = 20'sd62774;
  localparam logic signed [19:0] POLY_C3 = -20'sd13961;
  localparam logic        [10:0] POLY_C4 = 11'd1796;

  logic        [35:0] g_product1;
  logic        [17:0] x1;
  logic        [17:0] x2;
  logic        [18:0] g2;
  logic        [36:0] z_product3;
  logic        [22:0] z4;
  logic        [15:0] f4;
  logic         [6:0] n4;
  logic        [15:0] f5;
  logic        [15:0] f6;
  logic        [15:0] f7;
  logic        [15:0] f8;
  logic        [15:0] f9;
  logic        [15:0] f10;
  logic         [6:0] n5;
  logic         [6:0] n6;
  logic         [6:0] n7;
  logic         [6:0] n8;
  logic         [6:0] n9;
  logic         [6:0] n10;
  logic         [6:0] n11;
  logic         [6:0] n12;
  logic        [26:0] h3_product5;
  logic signed [14:0] h3_6;
  logic signed [31:0] h2_product7;
  logic        [15:0] h2_8;
  logic        [31:0] h1_product9;
  logic signed [18:0] h1_10;
  logic signed [35:0] h0_product11;
  logic        [18:0] h0_12;
  int                 shift;
  logic        [18:0] quotient;
  logic               carry;

  // Form g = x log2(e)
  always_ff @(posedge clk) begin
    g_product1 <= x * LOG2_E;
    x1 <= x;
  end

  always_ff @(posedge clk) begin
    g2 <= g_product1[35:17] + 19'(round_up(64'(g_product1), 17));
    x2 <= x1;
  end

  // Form z = x g
  always_ff @(posedge clk) begin
    z_product3 <= x2 * g2;
  end

  // Round z and split it into the integer n and the fraction f
  always_ff @(posedge clk) begin
    z4 <= z_product3[36:14] + 23'(round_up(64'(z_product3), 14));
  end

  assign n4 = z4[22:16];
  assign f4 = z4[15:0];

  // Horner step with C4
  always_ff @(posedge clk) begin
    h3_product5 <= f4 * POLY_C4;
    f5 <= f4;
    n5 <= n4;
  end

  always_ff @(posedge clk) begin
    h3_6 <= 15'(POLY_C3 + 20'(h3_product5[26:16]) + 20'(round_up(64'(h3_product5), 16)));
    f6 <= f5;
    n6 <= n5;
  end

  // Horner step with C3, negative
  always_ff @(posedge clk) begin
    h2_product7 <= $signed({1'b0, f6}) * h3_6;
    f7 <= f6;
    n7 <= n6;
  end

  always_ff @(posedge clk) begin
    h2_8 <= 16'(POLY_C2 + 20'(h2_product7 >>> 16) + 20'(round_up(64'(h2_product7), 16)));
    f8 <= f7;
    n8 <= n7;
  end

  // Horner step with C2
  always_ff @(posedge clk) begin
    h1_product9 <= f8 * h2_8;
    f9 <= f8;
    n9 <= n8;
  end

  always_ff @(posedge clk) begin
    h1_10 <= 19'(POLY_C1 + 20'(h1_product9[31:16]) + 20'(round_up(64'(h1_product9), 16)));
    f10 <= f9;
    n10 <= n9;
  end

  // Horner step with C1, negative
  always_ff @(posedge clk) begin
    h0_product11 <= $signed({1'b0, f10}) * h1_10;
    n11 <= n10;
  end

  always_ff @(posedge clk) begin
    h0_12 <= 19'(POLY_C0 + 20'(h0_product11 >>> 16) + 20'(round_up(64'(h0_product11), 16)));
    n12 <= n11;
  end

  // Shift by n, which gives zero from n = 19 on because h0 is at most 2^18
  always_comb begin
    shift = (n12 > 7'd19) ? 19 : int'(n12);
    quotient = h0_12 >> shift;
    carry = (shift != 0) && round_up(64'(h0_12), (shift == 0) ? 1 : shift);
  end

  always_ff @(posedge clk) begin
    value <= quotient + 19'(carry);
  end

endmodule
