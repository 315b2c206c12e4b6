// Pair tile erfc polynomial

module rse_erfc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic  [9:0] valid,
  input  logic [16:0] t_floor,
  input  logic        t_up,
  input  logic [17:0] yy,
  input  logic [18:0] exp_term,
  output logic [17:0] t8,
  output logic [17:0] h0_8,
  output logic [18:0] he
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

  // Copies of t, yy, E and he are half-rate: each one holds its pair for two
  // stages and is named after the first. The last product t P(t) is formed by
  // the force scale, on the multiplier it shares with tp y, and the erfc forms
  // he = E yy in its place.
  logic               stage1_clk;
  logic               stage2_clk;
  logic               stage4_clk;
  logic               stage6_clk;
  logic               stage8_clk;
  logic        [17:0] t1;
  logic        [17:0] t2;
  logic        [17:0] t4;
  logic        [17:0] t6;
  logic        [17:0] yy1;
  logic        [17:0] yy3;
  logic        [18:0] exp_term1;
  logic        [18:0] exp_term3;
  logic        [35:0] h3_product1;
  logic signed [18:0] h3_2;
  logic signed [19:0] h2_he_a;
  logic signed [18:0] h2_he_b;
  logic        [37:0] h2_he_product;
  logic signed [37:0] h2_product3;
  logic        [36:0] he_product4;
  logic        [17:0] h2_4;
  logic        [35:0] h1_product5;
  logic        [18:0] he5;
  logic        [18:0] he6;
  logic        [18:0] he8;
  logic        [16:0] h1_6;
  logic        [34:0] h0_product7;

  // Gated clocks of the half-rate copies
  rse_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  rse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  rse_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  rse_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (valid[5]),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  rse_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (valid[7]),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  // Round t and form t C4, with the carry as one more row
  always_ff @(posedge clk) begin
    t1 <= t_floor + t_up;
    h3_product1 <= POLY_C4 * t_floor + (t_up ? 36'(POLY_C4) : 36'd0);
  end

  // Hold E and yy for he
  always_ff @(posedge stage1_clk) begin
    yy1 <= yy;
    exp_term1 <= exp_term;
  end

  always_ff @(posedge clk) begin
    yy3 <= yy1;
    exp_term3 <= exp_term1;
  end

  // Horner step with C3, negative
  always_ff @(posedge clk) begin
    h3_2 <= 19'(POLY_C3 + 20'(h3_product1[35:17]) + 20'(round_up(64'(h3_product1), 17)));
  end

  always_ff @(posedge stage2_clk) begin
    t2 <= t1;
  end

  // Share one multiplier between t h3 in stage 3 and he = E yy in stage 4. t h3
  // is signed, so each operand has one bit more than E yy needs.
  assign h2_he_a = valid[2] ? 20'($signed({1'b0, t2})) : 20'(exp_term3);
  assign h2_he_b = valid[2] ? h3_2 : 19'(yy3);

  always_ff @(posedge clk) begin
    h2_he_product <= h2_he_a * h2_he_b;
  end

  assign h2_product3 = h2_he_product;
  assign he_product4 = h2_he_product[36:0];

  // Horner step with C2
  always_ff @(posedge clk) begin
    h2_4 <= 18'(POLY_C2 + 20'(h2_product3 >>> 17) + 20'(round_up(64'(h2_product3), 17)));
  end

  always_ff @(posedge stage4_clk) begin
    t4 <= t2;
  end

  // Round he
  always_ff @(posedge clk) begin
    he5 <= 19'(he_product4[36:17] + 20'(round_up(64'(he_product4), 17)));
  end

  always_ff @(posedge clk) begin
    h1_product5 <= t4 * h2_4;
  end

  // Horner step with C1
  always_ff @(posedge clk) begin
    h1_6 <= 17'(POLY_C1 + 20'(h1_product5[35:17]) + 20'(round_up(64'(h1_product5), 17)));
  end

  always_ff @(posedge stage6_clk) begin
    t6 <= t4;
    he6 <= he5;
  end

  always_ff @(posedge clk) begin
    h0_product7 <= t6 * h1_6;
  end

  // Horner step with C0
  always_ff @(posedge clk) begin
    h0_8 <= 18'(POLY_C0 + 20'(h0_product7[34:17]) + 20'(round_up(64'(h0_product7), 17)));
    t8 <= t6;
  end

  always_ff @(posedge stage8_clk) begin
    he8 <= he6;
  end

  assign he = he8;

  // Half-rate copies and shared multiplier
  // Hold the checks until the reset has been low for eight cycles
  // A random power-up state of the reset synchronizer and its register stage
  // can pulse the reset low for a cycle or two, which clears too little.
  logic [3:0] reset_cycles = 4'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // Load no copy while it holds a pair that has still to read it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[0] && valid[1]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[1] && valid[2]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[3] && valid[4]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[5] && valid[6]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[7] && valid[8]));

  // Give the shared multiplier one pair at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[2] && valid[3]));

endmodule
