// Pair tile reciprocal square root

module rse_rsqrt (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic        [12:0] valid,
  input  logic        [12:0] live,
  input  logic        [17:0] mant_floor,
  input  logic               mant_up,
  input  logic signed [15:0] home_q,
  input  logic signed [15:0] nbr_q,
  output logic signed [31:0] qq,
  output logic        [18:0] mant,
  output logic        [16:0] y1,
  output logic        [18:0] z
);

  import rse_pkg::round_up;
  import rse_pkg::round_carry;
  import rse_pkg::product_sticky;

  // Seed and Newton coefficients
  localparam logic [17:0] SEED_C0 = 18'd176893;
  localparam logic [16:0] SEED_C1 = 17'd110436;
  localparam logic [13:0] SEED_C2 = 14'd13867;
  localparam logic [18:0] THREE = 19'd393216;

  // Copies of m, y0 and y1 are half-rate: each one holds its pair for two
  // stages and is named after the first. Every register loads only for a
  // pair inside the cutoff.
  logic               stage1_clk;
  logic               stage2_clk;
  logic               stage4_clk;
  logic               stage5_clk;
  logic               stage6_clk;
  logic               stage7_clk;
  logic               stage8_clk;
  logic               stage9_clk;
  logic               stage10_clk;
  logic               stage11_clk;
  logic               stage12_clk;
  logic               qq_mu_clk;
  logic               yy_mv_clk;
  logic               yz_yy_clk;
  logic signed [15:0] home_q1;
  logic signed [15:0] nbr_q1;
  logic        [18:0] mant1;
  logic        [18:0] mant2;
  logic        [18:0] mant4;
  logic        [18:0] mant6;
  logic        [18:0] mant8;
  logic        [18:0] mant10;
  logic        [18:0] mant12;
  logic        [31:0] c2_product1;
  logic        [16:0] u2;
  logic signed [19:0] qq_mu_a;
  logic signed [17:0] qq_mu_b;
  logic        [35:0] qq_mu_product;
  logic        [35:0] mu_product3;
  logic        [16:0] y0_4;
  logic        [16:0] y0_5;
  logic        [16:0] y0_7;
  logic        [18:0] yy_mv_a;
  logic        [16:0] yy_mv_b;
  logic               yy_mv_row;
  logic        [35:0] yy_mv_product;
  logic        [33:0] yy_product5;
  logic               yy_sticky5;
  logic        [35:0] mv_product6;
  logic        [18:0] z7;
  logic        [16:0] yz_yy_a;
  logic        [18:0] yz_yy_b;
  logic               yz_yy_row;
  logic        [35:0] yz_yy_product;
  logic        [35:0] yz_product8;
  logic               yz_sticky8;
  logic        [16:0] y1_floor;
  logic               y1_up;
  logic        [16:0] y1_9;
  logic        [16:0] y1_10;
  logic        [33:0] yy_product9;
  logic               yy_sticky9;
  logic        [35:0] mv_product10;
  logic        [18:0] z11;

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

  rse_clock_gate u_qq_mu_gate (
    .clk         (clk),
    .enable      (live[1] || live[2]),
    .test_enable (scan_en),
    .gated_clk   (qq_mu_clk)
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

  rse_clock_gate u_yy_mv_gate (
    .clk         (clk),
    .enable      (live[4] || live[5]),
    .test_enable (scan_en),
    .gated_clk   (yy_mv_clk)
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

  rse_clock_gate u_yz_yy_gate (
    .clk         (clk),
    .enable      (live[7] || live[8]),
    .test_enable (scan_en),
    .gated_clk   (yz_yy_clk)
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

  // Seed, stage 1: m and C2 m. The carry that rounds the mantissa enters the product as
  // one more partial-product row, which keeps the rounding out of the multiplier's path.
  always_ff @(posedge stage1_clk) begin
    mant1 <= mant_floor + mant_up;
    c2_product1 <= SEED_C2 * mant_floor + (mant_up ? 32'(SEED_C2) : 32'd0);
    home_q1 <= home_q;
    nbr_q1 <= nbr_q;
  end

  // Seed, stage 2: u = C1 - C2 m
  // Each seed step rounds (C << k) - p once. At a tie the even one of C - q
  // and C - q - 1 is kept, q being the floor of p / 2^k, so the tie test
  // reads bit k of p XOR the LSB of C.
  always_ff @(posedge stage2_clk) begin
    u2 <= SEED_C1 - c2_product1[31:16] - round_up(64'(c2_product1) ^ (64'(SEED_C1[0]) << 16), 16);
  end

  always_ff @(posedge stage2_clk) begin
    mant2 <= mant1;
  end

  // Share one multiplier between qi qj in stage 2 and m u in stage 3. The
  // charges are signed, so each operand has one bit more than m u needs.
  assign qq_mu_a = live[1] ? 20'(home_q1) : 20'(mant2);
  assign qq_mu_b = live[1] ? 18'(nbr_q1) : 18'(u2);

  always_ff @(posedge qq_mu_clk) begin
    qq_mu_product <= qq_mu_a * qq_mu_b;
  end

  assign qq = qq_mu_product[31:0];
  assign mu_product3 = qq_mu_product;

  // Seed, stage 4: y0 = C0 - m u
  always_ff @(posedge stage4_clk) begin
    y0_4 <= 17'(SEED_C0 - mu_product3[35:17] - round_up(64'(mu_product3) ^ (64'(SEED_C0[0]) << 17), 17));
  end

  always_ff @(posedge stage4_clk) begin
    mant4 <= mant2;
  end

  // Share one multiplier between y y in stage 5 and m v in stage 6. Only m v
  // takes the carry row, so the select also turns the row off.
  assign yy_mv_a = live[4] ? 19'(y0_4) : mant4;
  assign yy_mv_b = live[4] ? y0_4 : yy_product5[33:17];
  assign yy_mv_row = !live[4] && round_carry(64'(yy_product5), 17, yy_sticky5);

  always_ff @(posedge yy_mv_clk) begin
    yy_mv_product <= yy_mv_a * yy_mv_b + (yy_mv_row ? 36'(mant4) : 36'd0);
  end

  assign yy_product5 = yy_mv_product[33:0];
  assign mv_product6 = yy_mv_product;

  // First step: y y
  always_ff @(posedge stage5_clk) begin
    yy_sticky5 <= product_sticky(64'(y0_4), 64'(y0_4), 16);
  end

  always_ff @(posedge stage5_clk) begin
    y0_5 <= y0_4;
  end

  // First step: z = 3 - m v
  always_ff @(posedge stage7_clk) begin
    z7 <= 19'(THREE - mv_product6[35:16] - round_up(64'(mv_product6), 16));
    y0_7 <= y0_5;
  end

  always_ff @(posedge stage6_clk) begin
    mant6 <= mant4;
  end

  // Share one multiplier between y z in stage 8 and y1 y1 in stage 9. The
  // carry of y1 enters y1 y1 as the row 2 y1 + 1.
  assign y1_floor = yz_product8[34:18];
  assign y1_up = round_carry(64'(yz_product8), 18, yz_sticky8);
  assign yz_yy_a = live[7] ? y0_7 : y1_floor;
  assign yz_yy_b = live[7] ? z7 : 19'(y1_floor);
  assign yz_yy_row = !live[7] && y1_up;

  always_ff @(posedge yz_yy_clk) begin
    yz_yy_product <= yz_yy_a * yz_yy_b + (yz_yy_row ? 36'({y1_floor, 1'b1}) : 36'd0);
  end

  assign yz_product8 = yz_yy_product;
  assign yy_product9 = yz_yy_product[33:0];

  // First step: y z
  always_ff @(posedge stage8_clk) begin
    yz_sticky8 <= product_sticky(64'(y0_7), 64'(z7), 17);
  end

  always_ff @(posedge stage8_clk) begin
    mant8 <= mant6;
  end

  // Second step: round y and square it
  always_ff @(posedge stage9_clk) begin
    y1_9 <= y1_floor + y1_up;
    yy_sticky9 <= product_sticky(64'(y1_floor) + 64'(y1_up), 64'(y1_floor) + 64'(y1_up), 16);
  end

  // Second step: m v
  always_ff @(posedge stage10_clk) begin
    mv_product10 <= mant8 * yy_product9[33:17] + (round_carry(64'(yy_product9), 17, yy_sticky9) ? 36'(mant8) : 36'd0);
  end

  always_ff @(posedge stage10_clk) begin
    y1_10 <= y1_9;
    mant10 <= mant8;
  end

  // Second step: z = 3 - m v
  always_ff @(posedge stage11_clk) begin
    z11 <= 19'(THREE - mv_product10[35:16] - round_up(64'(mv_product10), 16));
  end

  // Second step: y z, formed by the scaled distance on the multiplier it shares with m y
  always_ff @(posedge stage12_clk) begin
    mant12 <= mant10;
  end

  assign mant = mant12;
  assign y1 = y1_10;
  assign z = z11;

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
    !live[0] |=> $stable({mant1, c2_product1, home_q1, nbr_q1}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |-> !u_stage2_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |=> $stable({u2, mant2}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] && !live[2] |-> !u_qq_mu_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] && !live[2] |=> $stable(qq_mu_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[3] |-> !u_stage4_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[3] |=> $stable({y0_4, mant4}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] |-> !u_stage5_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] |=> $stable({yy_sticky5, y0_5}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] && !live[5] |-> !u_yy_mv_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] && !live[5] |=> $stable(yy_mv_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[5] |-> !u_stage6_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[5] |=> $stable(mant6));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[6] |-> !u_stage7_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[6] |=> $stable({z7, y0_7}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[7] |-> !u_stage8_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[7] |=> $stable({yz_sticky8, mant8}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[7] && !live[8] |-> !u_yz_yy_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[7] && !live[8] |=> $stable(yz_yy_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[8] |-> !u_stage9_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[8] |=> $stable({y1_9, yy_sticky9}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[9] |-> !u_stage10_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[9] |=> $stable({mv_product10, y1_10, mant10}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[10] |-> !u_stage11_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[10] |=> $stable(z11));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[11] |-> !u_stage12_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[11] |=> $stable(mant12));

  // Load no copy while it holds a pair that has still to read it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[1] && live[2]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[3] && live[4]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[4] && live[5]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[5] && live[6]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[7] && live[8]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[9] && live[10]));

  // Give each shared multiplier one pair at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[1] && valid[2]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[4] && valid[5]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[7] && valid[8]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[1] && live[2]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[4] && live[5]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[7] && live[8]));

endmodule
