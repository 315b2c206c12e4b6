// Pair tile erfc polynomial

module rse_erfc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic  [9:0] valid,
  input  logic  [9:0] live,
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
  logic               stage3_clk;
  logic               stage4_clk;
  logic               stage5_clk;
  logic               stage6_clk;
  logic               stage7_clk;
  logic               stage8_clk;
  logic               h2_he_clk;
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

  // Gated clocks of each stage and the shared product register
  rse_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (live[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  rse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (live[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  rse_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (live[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  rse_clock_gate u_h2_he_gate (
    .clk         (clk),
    .enable      (live[2] || live[3]),
    .test_enable (scan_en),
    .gated_clk   (h2_he_clk)
  );

  rse_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (live[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  rse_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (live[4]),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  rse_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (live[5]),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  rse_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (live[6]),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  rse_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (live[7]),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  // Round t and form t C4, with the carry as one more row
  always_ff @(posedge stage1_clk) begin
    t1 <= t_floor + t_up;
    h3_product1 <= POLY_C4 * t_floor + (t_up ? 36'(POLY_C4) : 36'd0);
  end

  // Hold E and yy for he
  always_ff @(posedge stage1_clk) begin
    yy1 <= yy;
    exp_term1 <= exp_term;
  end

  always_ff @(posedge stage3_clk) begin
    yy3 <= yy1;
    exp_term3 <= exp_term1;
  end

  // Horner step with C3, negative
  // Each step rounds (c << 17) + t h once. At a tie the even one of c + q and
  // c + q + 1 is kept, q being the floor of t h / 2^17, so the tie test reads
  // bit 17 of t h XOR the LSB of c.
  always_ff @(posedge stage2_clk) begin
    h3_2 <= 19'(POLY_C3 + 20'(h3_product1[35:17]) + 20'(round_up(64'(h3_product1) ^ (64'(POLY_C3[0]) << 17), 17)));
  end

  always_ff @(posedge stage2_clk) begin
    t2 <= t1;
  end

  // Share one multiplier between t h3 in stage 3 and he = E yy in stage 4. t h3
  // is signed, so each operand has one bit more than E yy needs.
  assign h2_he_a = live[2] ? 20'($signed({1'b0, t2})) : 20'(exp_term3);
  assign h2_he_b = live[2] ? h3_2 : 19'(yy3);

  always_ff @(posedge h2_he_clk) begin
    h2_he_product <= h2_he_a * h2_he_b;
  end

  assign h2_product3 = h2_he_product;
  assign he_product4 = h2_he_product[36:0];

  // Horner step with C2
  always_ff @(posedge stage4_clk) begin
    h2_4 <= 18'(POLY_C2 + 20'(h2_product3 >>> 17) + 20'(round_up(64'(h2_product3) ^ (64'(POLY_C2[0]) << 17), 17)));
  end

  always_ff @(posedge stage4_clk) begin
    t4 <= t2;
  end

  // Round he
  always_ff @(posedge stage5_clk) begin
    he5 <= 19'(he_product4[36:17] + 20'(round_up(64'(he_product4), 17)));
  end

  always_ff @(posedge stage5_clk) begin
    h1_product5 <= t4 * h2_4;
  end

  // Horner step with C1
  always_ff @(posedge stage6_clk) begin
    h1_6 <= 17'(POLY_C1 + 20'(h1_product5[35:17]) + 20'(round_up(64'(h1_product5) ^ (64'(POLY_C1[0]) << 17), 17)));
  end

  always_ff @(posedge stage6_clk) begin
    t6 <= t4;
    he6 <= he5;
  end

  always_ff @(posedge stage7_clk) begin
    h0_product7 <= t6 * h1_6;
  end

  // Horner step with C0
  always_ff @(posedge stage8_clk) begin
    h0_8 <= 18'(POLY_C0 + 20'(h0_product7[34:17]) + 20'(round_up(64'(h0_product7) ^ (64'(POLY_C0[0]) << 17), 17)));
    t8 <= t6;
  end

  always_ff @(posedge stage8_clk) begin
    he8 <= he6;
  end

  assign he = he8;

  // Live gates, half-rate copies and shared multiplier
  // Hold the checks until the reset has been low for eight cycles
  // A random power-up state of the reset synchronizer and its register stage
  // can pulse the reset low for a cycle or two, which clears too little. A
  // scan capture leaves arbitrary state, so the checks wait for the next reset.
  logic [3:0] reset_cycles = 4'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // Open no gate and change no register for an outside pair
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[0] |-> !u_stage1_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[0] |=> $stable({t1, h3_product1, yy1, exp_term1}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |-> !u_stage2_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |=> $stable({h3_2, t2}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] |-> !u_stage3_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] |=> $stable({yy3, exp_term3}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] && !live[3] |-> !u_h2_he_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] && !live[3] |=> $stable(h2_he_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[3] |-> !u_stage4_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[3] |=> $stable({h2_4, t4}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] |-> !u_stage5_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] |=> $stable({he5, h1_product5}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[5] |-> !u_stage6_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[5] |=> $stable({h1_6, t6, he6}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[6] |-> !u_stage7_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[6] |=> $stable(h0_product7));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[7] |-> !u_stage8_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[7] |=> $stable({h0_8, t8, he8}));

  // Load no copy while it holds a pair that has still to read it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[0] && live[1]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[1] && live[2]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[3] && live[4]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[5] && live[6]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[7] && live[8]));

  // Give the shared multiplier one pair at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[2] && valid[3]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[2] && live[3]));

endmodule
