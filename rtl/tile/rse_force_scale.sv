// Pair tile force scale

module rse_force_scale (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic        [7:-1] valid,
  input  logic        [6:-1] live,
  input  logic        [17:0] t8,
  input  logic        [17:0] h0_8,
  input  logic        [17:0] inv_r,
  input  logic        [18:0] he,
  input  logic signed [31:0] qq,
  input  logic         [2:0] exponent,
  input  logic        [15:0] ewald_k,
  input  logic signed [23:0] disp_x,
  input  logic signed [23:0] disp_y,
  input  logic signed [23:0] disp_z,
  output logic signed [23:0] force_x,
  output logic signed [23:0] force_y,
  output logic signed [23:0] force_z
);

  import rse_pkg::round_up;
  import rse_pkg::round_carry;
  import rse_pkg::product_sticky;

  // The erfc's last product t P(t) comes from its operands in the stage
  // before the unit (-1), on the multiplier shared with tp y. Copies of he,
  // qi qj, the displacement and the exponent are half-rate: each one holds
  // its pair for two stages and is named after the first.
  logic               stage0_clk;
  logic               stage1_clk;
  logic               stage2_clk;
  logic               stage3_clk;
  logic               stage4_clk;
  logic               stage5_clk;
  logic               stage6_clk;
  logic               tp_b_clk;
  logic               g_w_clk;
  logic signed [23:0] disp [3];
  logic signed [23:0] disp1 [3];
  logic signed [23:0] disp3 [3];
  logic signed [23:0] disp5 [3];
  logic         [2:0] exponent1;
  logic         [2:0] exponent3;
  logic         [2:0] exponent5;
  logic        [18:0] he1;
  logic signed [31:0] qq1;
  logic signed [31:0] qq3;
  logic        [17:0] tp_b_a;
  logic        [18:0] tp_b_b;
  logic               tp_b_row;
  logic        [36:0] tp_b_product;
  logic        [35:0] tp_product0;
  logic               tp_sticky0;
  logic        [18:0] tp_floor;
  logic               tp_up;
  logic        [36:0] b_product1;
  int                 b_shift;
  logic        [17:0] b2;
  logic        [17:0] g_w_a;
  logic        [20:0] g_w_b;
  logic               g_w_row;
  logic        [37:0] g_w_product;
  logic        [36:0] g_product3;
  logic               g_sticky3;
  logic        [20:0] g_floor;
  logic               g_up;
  logic        [37:0] w_low4;
  logic signed [37:0] w_high4;
  logic               w_sticky4;
  logic signed [53:0] w_sum;
  logic signed [23:0] w5;
  int                 force_shift;
  logic signed [47:0] force_product6 [3];
  logic               force_sticky6 [3];
  int                 round_shift;
  logic signed [23:0] force7 [3];

  assign disp[0] = disp_x;
  assign disp[1] = disp_y;
  assign disp[2] = disp_z;

  // Gated clocks of each stage and shared product register
  rse_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (live[-1]),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  rse_clock_gate u_tp_b_gate (
    .clk         (clk),
    .enable      (live[-1] || live[0]),
    .test_enable (scan_en),
    .gated_clk   (tp_b_clk)
  );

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

  rse_clock_gate u_g_w_gate (
    .clk         (clk),
    .enable      (live[2] || live[3]),
    .test_enable (scan_en),
    .gated_clk   (g_w_clk)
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

  // Share one multiplier between t P(t) in stage 0 and tp y in stage 1. The
  // carry of tp enters tp y as one more row, which the select turns off for t P(t).
  assign tp_floor = tp_product0[34:16];
  assign tp_up = round_carry(64'(tp_product0), 16, tp_sticky0);
  assign tp_b_a = live[-1] ? t8 : inv_r;
  assign tp_b_b = live[-1] ? 19'(h0_8) : tp_floor;
  assign tp_b_row = !live[-1] && tp_up;

  always_ff @(posedge tp_b_clk) begin
    tp_b_product <= tp_b_a * tp_b_b + (tp_b_row ? 37'(inv_r) : 37'd0);
  end

  assign tp_product0 = tp_b_product[35:0];
  assign b_product1 = tp_b_product;

  // Form t P(t)
  always_ff @(posedge stage0_clk) begin
    tp_sticky0 <= product_sticky(64'(t8), 64'(h0_8), 15);
  end

  // Hold he, qi qj and the geometry for stages 1 and 2
  always_ff @(posedge stage1_clk) begin
    he1 <= he;
    qq1 <= qq;
    exponent1 <= exponent;
    disp1 <= disp;
  end

  // Round tp y by e, then add 2k. Adding after the rounding is exact because
  // k << (1 + e) is an even multiple of the rounding step.
  assign b_shift = 18 + int'(exponent1);

  always_ff @(posedge stage2_clk) begin
    b2 <= 18'((b_product1 >> b_shift) + 37'({ewald_k, 1'b0}) + 37'(round_up(64'(b_product1), b_shift)));
  end

  // Share one multiplier between b he in stage 3 and the low half of qi qj g in
  // stage 4. The carry of g enters the low half as one more row.
  assign g_floor = g_product3[35:15];
  assign g_up = round_carry(64'(g_product3), 15, g_sticky3);
  assign g_w_a = live[2] ? b2 : 18'(qq3[15:0]);
  assign g_w_b = live[2] ? 21'(he1) : g_floor;
  assign g_w_row = !live[2] && g_up;

  always_ff @(posedge g_w_clk) begin
    g_w_product <= g_w_a * g_w_b + (g_w_row ? 38'(qq3[15:0]) : 38'd0);
  end

  assign g_product3 = g_w_product[36:0];
  assign w_low4 = g_w_product;

  // Form b he
  always_ff @(posedge stage3_clk) begin
    g_sticky3 <= product_sticky(64'(b2), 64'(he1), 14);
    qq3 <= qq1;
  end

  always_ff @(posedge stage3_clk) begin
    exponent3 <= exponent1;
    disp3 <= disp1;
  end

  // Form the high half of qi qj g, with the carry of g as one more row
  always_ff @(posedge stage4_clk) begin
    w_high4 <= $signed(qq3[31:16]) * $signed({1'b0, g_floor}) + (g_up ? 38'($signed(qq3[31:16])) : 38'sd0);
    w_sticky4 <= product_sticky(64'(qq3), 64'(g_floor) + 64'(g_up), 27);
  end

  // Add the halves and round w
  assign w_sum = (54'(w_high4) <<< 16) + 54'($signed({1'b0, w_low4}));

  always_ff @(posedge stage5_clk) begin
    w5 <= w_sum[51:28] + 24'(round_carry(64'(w_sum), 28, w_sticky4));
    disp5 <= disp3;
  end

  always_ff @(posedge stage5_clk) begin
    exponent5 <= exponent3;
  end

  // Scale each component
  assign force_shift = 27 + 2 * int'(exponent5);

  always_ff @(posedge stage6_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      force_product6[axis] <= disp5[axis] * w5;
      force_sticky6[axis] <= product_sticky(64'(disp5[axis]), 64'(w5), force_shift - 1);
    end
  end

  // Round by 2e - 9 and clear the force of a pair outside the cutoff. The
  // register loads on every edge, so the zero stays ahead of it and off the
  // update's paths, and stage 6 may hold another pair's product.
  assign round_shift = 27 + 2 * int'(exponent5);

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (live[6]) begin
        force7[axis] <= 24'(force_product6[axis] >>> round_shift) + 24'(round_carry(64'(force_product6[axis]), round_shift, force_sticky6[axis]));
      end else begin
        force7[axis] <= 24'sd0;
      end
    end
  end

  assign force_x = force7[0];
  assign force_y = force7[1];
  assign force_z = force7[2];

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
    !live[-1] |-> !u_stage0_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[-1] |=> $stable(tp_sticky0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[-1] && !live[0] |-> !u_tp_b_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[-1] && !live[0] |=> $stable(tp_b_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[0] |-> !u_stage1_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[0] |=> $stable({he1, qq1, exponent1, disp1[0], disp1[1], disp1[2]}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |-> !u_stage2_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |=> $stable(b2));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] |-> !u_stage3_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] |=> $stable({g_sticky3, qq3, exponent3, disp3[0], disp3[1], disp3[2]}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] && !live[3] |-> !u_g_w_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] && !live[3] |=> $stable(g_w_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[3] |-> !u_stage4_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[3] |=> $stable({w_high4, w_sticky4}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] |-> !u_stage5_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] |=> $stable({w5, disp5[0], disp5[1], disp5[2], exponent5}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[5] |-> !u_stage6_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[5] |=> $stable({force_product6[0], force_product6[1], force_product6[2], force_sticky6[0], force_sticky6[1], force_sticky6[2]}));

  // Clear the force of every valid pair outside the cutoff
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    valid[6] && !live[6] |=> force7[0] == 24'sd0 && force7[1] == 24'sd0 && force7[2] == 24'sd0);

  // Load no copy while it holds a pair that has still to read it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[0] && live[1]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[2] && live[3]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[4] && live[5]));

  // Give each shared multiplier one pair at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[-1] && valid[0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[2] && valid[3]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[-1] && live[0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[2] && live[3]));

endmodule
