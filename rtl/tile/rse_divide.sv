// Pair tile divide for the erfc argument

module rse_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [14:0] valid,
  input  logic [14:0] live,
  input  logic [17:0] x,
  input  logic [17:0] y,
  input  logic [17:0] x3,
  input  logic [18:0] g3,
  input  logic [35:0] t_product7,
  input  logic [34:0] q_product9,
  input  logic [34:0] t_product11,
  output logic [36:0] z_product4,
  output logic [17:0] d6,
  output logic [17:0] h1_6,
  output logic [17:0] d8,
  output logic [16:0] t0_8,
  output logic [16:0] t0_10,
  output logic [17:0] r10,
  output logic [16:0] t_floor,
  output logic        t_up,
  output logic [17:0] yy
);

  import rse_pkg::round_up;
  import rse_pkg::round_carry;
  import rse_pkg::product_sticky;

  // Scale of x and seed coefficients
  localparam logic [16:0] ERFC_P = 17'd85876;
  localparam logic [18:0] SEED_D0 = 19'd279564;
  localparam logic [17:0] SEED_D1 = 18'd207083;
  localparam logic [16:0] SEED_D2 = 17'd127292;
  localparam logic [13:0] SEED_D3 = 14'd13843;
  localparam logic [18:0] ONE = 19'h10000;
  localparam logic [18:0] TWO = 19'h40000;

  // Copies of d and t0 are half-rate: each one holds its pair for two stages
  // and is named after the first. The exponential runs beside the divide with
  // the same stage numbers and takes three of its products: d h1, d t0 and t0 r
  // on the multipliers that it shares. In return the divide forms the
  // exponential's x g, and 1/r^2 from y, which comes in stage 12.
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        stage4_clk;
  logic        stage5_clk;
  logic        stage6_clk;
  logic        stage7_clk;
  logic        stage8_clk;
  logic        stage9_clk;
  logic        stage10_clk;
  logic        stage11_clk;
  logic        stage12_clk;
  logic        stage13_clk;
  logic        stage14_clk;
  logic        z_h1_clk;
  logic        yy_t_clk;
  logic [34:0] px_product1;
  logic [17:0] d2;
  logic [17:0] d3;
  logic [17:0] d5;
  logic [17:0] d7;
  logic [17:0] d9;
  logic [17:0] d11;
  logic [31:0] h2_product3;
  logic [16:0] h2_4;
  logic [17:0] z_h1_a;
  logic [18:0] z_h1_b;
  logic [36:0] z_h1_product;
  logic [34:0] h1_product5;
  logic [16:0] t0_9;
  logic        t_sticky11;
  logic [16:0] t1_floor;
  logic        t1_up;
  logic [16:0] t1_12;
  logic [16:0] t1_13;
  logic [34:0] q_product12;
  logic [17:0] r13;
  logic [17:0] yy_t_a;
  logic [17:0] yy_t_b;
  logic [35:0] yy_t_product;
  logic [35:0] yy_product13;
  logic [34:0] t_product14;
  logic        t_sticky14;
  logic [17:0] yy14;

  // Gated clocks of each stage and shared product register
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

  rse_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (live[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  rse_clock_gate u_z_h1_gate (
    .clk         (clk),
    .enable      (live[3] || live[4]),
    .test_enable (scan_en),
    .gated_clk   (z_h1_clk)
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

  rse_clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (live[8]),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  rse_clock_gate u_stage10_gate (
    .clk         (clk),
    .enable      (live[9]),
    .test_enable (scan_en),
    .gated_clk   (stage10_clk)
  );

  rse_clock_gate u_stage11_gate (
    .clk         (clk),
    .enable      (live[10]),
    .test_enable (scan_en),
    .gated_clk   (stage11_clk)
  );

  rse_clock_gate u_stage12_gate (
    .clk         (clk),
    .enable      (live[11]),
    .test_enable (scan_en),
    .gated_clk   (stage12_clk)
  );

  rse_clock_gate u_stage13_gate (
    .clk         (clk),
    .enable      (live[12]),
    .test_enable (scan_en),
    .gated_clk   (stage13_clk)
  );

  rse_clock_gate u_yy_t_gate (
    .clk         (clk),
    .enable      (live[12] || live[13]),
    .test_enable (scan_en),
    .gated_clk   (yy_t_clk)
  );

  rse_clock_gate u_stage14_gate (
    .clk         (clk),
    .enable      (live[13]),
    .test_enable (scan_en),
    .gated_clk   (stage14_clk)
  );

  // Scale x by p
  always_ff @(posedge stage1_clk) begin
    px_product1 <= ERFC_P * x;
  end

  // Form d = 1 + p x
  always_ff @(posedge stage2_clk) begin
    d2 <= 18'(ONE + px_product1[34:17] + round_up(64'(px_product1), 17));
  end

  // Seed: h2 = D2 - d D3
  always_ff @(posedge stage3_clk) begin
    h2_product3 <= d2 * SEED_D3;
  end

  always_ff @(posedge stage3_clk) begin
    d3 <= d2;
  end

  // Each seed step rounds (D << k) - p once. At a tie the even one of D - q
  // and D - q - 1 is kept, q being the floor of p / 2^k, so the tie test
  // reads bit k of p XOR the LSB of D.
  always_ff @(posedge stage4_clk) begin
    h2_4 <= SEED_D2 - h2_product3[31:16] - round_up(64'(h2_product3) ^ (64'(SEED_D2[0]) << 16), 16);
  end

  // Share one multiplier between the exponential's x g in stage 4 and d h2 in stage 5
  assign z_h1_a = live[3] ? x3 : d3;
  assign z_h1_b = live[3] ? g3 : 19'(h2_4);

  always_ff @(posedge z_h1_clk) begin
    z_h1_product <= z_h1_a * z_h1_b;
  end

  assign z_product4 = z_h1_product;
  assign h1_product5 = z_h1_product[34:0];

  always_ff @(posedge stage5_clk) begin
    d5 <= d3;
  end

  // Seed: h1 = D1 - d h2
  always_ff @(posedge stage6_clk) begin
    h1_6 <= SEED_D1 - h1_product5[34:17] - round_up(64'(h1_product5) ^ (64'(SEED_D1[0]) << 17), 17);
  end

  assign d6 = d5;

  // Seed: t0 = D0 - d h1
  always_ff @(posedge stage8_clk) begin
    t0_8 <= 17'(SEED_D0 - t_product7[35:16] - round_up(64'(t_product7) ^ (64'(SEED_D0[0]) << 16), 16));
  end

  always_ff @(posedge stage7_clk) begin
    d7 <= d5;
  end

  assign d8 = d7;

  // First step: r = 2 - d t
  always_ff @(posedge stage10_clk) begin
    r10 <= 18'(TWO - q_product9[34:16] - round_up(64'(q_product9), 16));
  end

  always_ff @(posedge stage9_clk) begin
    t0_9 <= t0_8;
    d9 <= d7;
  end

  assign t0_10 = t0_9;

  // First step: t r
  always_ff @(posedge stage11_clk) begin
    t_sticky11 <= product_sticky(64'(t0_9), 64'(r10), 16);
    d11 <= d9;
  end

  assign t1_floor = t_product11[33:17];
  assign t1_up = round_carry(64'(t_product11), 17, t_sticky11);

  // Second step: round t and form d t, with the carry as one more row
  always_ff @(posedge stage12_clk) begin
    t1_12 <= t1_floor + t1_up;
    q_product12 <= d11 * t1_floor + (t1_up ? 35'(d11) : 35'd0);
  end

  // Second step: r = 2 - d t
  always_ff @(posedge stage13_clk) begin
    r13 <= 18'(TWO - q_product12[34:16] - round_up(64'(q_product12), 16));
    t1_13 <= t1_12;
  end

  // Share one multiplier between y y in stage 13 and t r in stage 14. The
  // rounded y gives the same y y as the floor with its carry row.
  assign yy_t_a = live[12] ? y : 18'(t1_13);
  assign yy_t_b = live[12] ? y : r13;

  always_ff @(posedge yy_t_clk) begin
    yy_t_product <= yy_t_a * yy_t_b;
  end

  assign yy_product13 = yy_t_product;
  assign t_product14 = yy_t_product[34:0];

  // Second step: t r
  always_ff @(posedge stage14_clk) begin
    t_sticky14 <= product_sticky(64'(t1_13), 64'(r13), 16);
  end

  // Round y y
  always_ff @(posedge stage14_clk) begin
    yy14 <= 18'(yy_product13[35:17] + round_up(64'(yy_product13), 17));
  end

  assign t_floor = t_product14[33:17];
  assign t_up = round_carry(64'(t_product14), 17, t_sticky14);
  assign yy = yy14;

  // Live gates, half-rate copies and shared multipliers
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
    !live[0] |=> $stable(px_product1));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |-> !u_stage2_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |=> $stable(d2));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] |-> !u_stage3_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] |=> $stable({h2_product3, d3}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[3] |-> !u_stage4_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[3] |=> $stable(h2_4));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[3] && !live[4] |-> !u_z_h1_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[3] && !live[4] |=> $stable(z_h1_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] |-> !u_stage5_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] |=> $stable(d5));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[5] |-> !u_stage6_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[5] |=> $stable(h1_6));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[6] |-> !u_stage7_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[6] |=> $stable(d7));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[7] |-> !u_stage8_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[7] |=> $stable(t0_8));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[8] |-> !u_stage9_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[8] |=> $stable({t0_9, d9}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[9] |-> !u_stage10_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[9] |=> $stable(r10));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[10] |-> !u_stage11_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[10] |=> $stable({t_sticky11, d11}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[11] |-> !u_stage12_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[11] |=> $stable({t1_12, q_product12}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[12] |-> !u_stage13_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[12] |=> $stable({r13, t1_13}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[12] && !live[13] |-> !u_yy_t_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[12] && !live[13] |=> $stable(yy_t_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[13] |-> !u_stage14_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[13] |=> $stable({t_sticky14, yy14}));

  // Load no copy while it holds a pair that has still to read it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[2] && live[3]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[4] && live[5]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[6] && live[7]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[8] && live[9]));

  // Give each shared multiplier one pair at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[3] && valid[4]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[12] && valid[13]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[3] && live[4]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[12] && live[13]));

endmodule
