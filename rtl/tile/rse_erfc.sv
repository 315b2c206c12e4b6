// Pair tile erfc polynomial

module rse_erfc (
  input  logic        clk,
  input  logic [16:0] t_floor,
  input  logic        t_up,
  output logic [18:0] tp_floor,
  output logic        tp_up
);

  import rse_pkg::round_up;
  import rse_pkg::round_carry;
  import rse_pkg::product_sticky;

  // Rational-polynomial coefficients
  localparam logic signed [19:0] POLY_C0 = 20'sd33401;
  localparam logic signed [19:0] POLY_C1 = -20'sd37290;
  localparam logic signed [19:0] POLY_C2 = 20'sd186308;
  localparam logic signed [19:0] POLY_C3 = -20'sd190468;
  localparam logic        [17:0] POLY_C4 = 18'd139121;

  logic        [17:0] t1;
  logic        [17:0] t2;
  logic        [17:0] t3;
  logic        [17:0] t4;
  logic        [17:0] t5;
  logic        [17:0] t6;
  logic        [17:0] t7;
  logic        [17:0] t8;
  logic        [35:0] h3_product1;
  logic signed [18:0] h3_2;
  logic signed [37:0] h2_product3;
  logic        [17:0] h2_4;
  logic        [35:0] h1_product5;
  logic        [16:0] h1_6;
  logic        [34:0] h0_product7;
  logic        [17:0] h0_8;
  logic        [35:0] tp_product9;
  logic               tp_sticky9;

  // Round t and form t C4, with the carry as one more row
  always_ff @(posedge clk) begin
    t1 <= t_floor + t_up;
    h3_product1 <= POLY_C4 * t_floor + (t_up ? 36'(POLY_C4) : 36'd0);
  end

  // Horner step with C3, negative
  always_ff @(posedge clk) begin
    h3_2 <= 19'(POLY_C3 + 20'(h3_product1[35:17]) + 20'(round_up(64'(h3_product1), 17)));
    t2 <= t1;
  end

  always_ff @(posedge clk) begin
    h2_product3 <= $signed({1'b0, t2}) * h3_2;
    t3 <= t2;
  end

  // Horner step with C2
  always_ff @(posedge clk) begin
    h2_4 <= 18'(POLY_C2 + 20'(h2_product3 >>> 17) + 20'(round_up(64'(h2_product3), 17)));
    t4 <= t3;
  end

  always_ff @(posedge clk) begin
    h1_product5 <= t4 * h2_4;
    t5 <= t4;
  end

  // Horner step with C1
  always_ff @(posedge clk) begin
    h1_6 <= 17'(POLY_C1 + 20'(h1_product5[35:17]) + 20'(round_up(64'(h1_product5), 17)));
    t6 <= t5;
  end

  always_ff @(posedge clk) begin
    h0_product7 <= t6 * h1_6;
    t7 <= t6;
  end

  // Horner step with C0
  always_ff @(posedge clk) begin
    h0_8 <= 18'(POLY_C0 + 20'(h0_product7[34:17]) + 20'(round_up(64'(h0_product7), 17)));
    t8 <= t7;
  end

  // Form t P(t)
  always_ff @(posedge clk) begin
    tp_product9 <= t8 * h0_8;
    tp_sticky9 <= product_sticky(64'(t8), 64'(h0_8), 15);
  end

  assign tp_floor = tp_product9[34:16];
  assign tp_up = round_carry(64'(tp_product9), 16, tp_sticky9);

endmodule
