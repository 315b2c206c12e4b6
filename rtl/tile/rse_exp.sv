// Pair tile Gaussian exponential

module rse_exp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [14:0] valid,
  input  logic [14:0] live,
  input  logic [17:0] x,
  input  logic [36:0] z_product4,
  input  logic [17:0] d6,
  input  logic [17:0] h1_6,
  input  logic [17:0] d8,
  input  logic [16:0] t0_8,
  input  logic [16:0] t0_10,
  input  logic [17:0] r10,
  output logic [17:0] x3,
  output logic [18:0] g3,
  output logic [35:0] t_product7,
  output logic [34:0] q_product9,
  output logic [34:0] t_product11,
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

  // The exponential starts a stage after the divide, which puts each of its
  // general products on the stage after one of the divide's. Stage numbers are
  // those of the divide. Copies of x, f and n are half-rate: each one holds its
  // pair for two stages and is named after the first.
  logic               stage1_clk;
  logic               stage2_clk;
  logic               stage3_clk;
  logic               stage5_clk;
  logic               stage6_clk;
  logic               stage7_clk;
  logic               stage8_clk;
  logic               stage9_clk;
  logic               stage10_clk;
  logic               stage11_clk;
  logic               stage12_clk;
  logic               stage13_clk;
  logic               stage14_clk;
  logic               t_h2_clk;
  logic               q_h1_clk;
  logic               t_h0_clk;
  logic        [17:0] x1;
  logic        [35:0] g_product2;
  logic        [22:0] z5;
  logic        [15:0] f5;
  logic         [6:0] n5;
  logic        [15:0] f6;
  logic        [15:0] f8;
  logic        [15:0] f10;
  logic         [6:0] n6;
  logic         [6:0] n8;
  logic         [6:0] n10;
  logic         [6:0] n12;
  logic        [26:0] h3_product6;
  logic signed [14:0] h3_7;
  logic signed [18:0] t_h2_a;
  logic signed [18:0] t_h2_b;
  logic        [35:0] t_h2_product;
  logic signed [31:0] h2_product8;
  logic        [15:0] h2_9;
  logic        [17:0] q_h1_a;
  logic        [16:0] q_h1_b;
  logic        [34:0] q_h1_product;
  logic        [31:0] h1_product10;
  logic signed [18:0] h1_11;
  logic signed [17:0] t_h0_a;
  logic signed [18:0] t_h0_b;
  logic        [35:0] t_h0_product;
  logic signed [35:0] h0_product12;
  logic        [18:0] h0_13;
  int                 shift;
  logic        [18:0] quotient;
  logic               carry;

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

  rse_clock_gate u_t_h2_gate (
    .clk         (clk),
    .enable      (live[6] || live[7]),
    .test_enable (scan_en),
    .gated_clk   (t_h2_clk)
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

  rse_clock_gate u_q_h1_gate (
    .clk         (clk),
    .enable      (live[8] || live[9]),
    .test_enable (scan_en),
    .gated_clk   (q_h1_clk)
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

  rse_clock_gate u_t_h0_gate (
    .clk         (clk),
    .enable      (live[10] || live[11]),
    .test_enable (scan_en),
    .gated_clk   (t_h0_clk)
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

  rse_clock_gate u_stage14_gate (
    .clk         (clk),
    .enable      (live[13]),
    .test_enable (scan_en),
    .gated_clk   (stage14_clk)
  );

  // Form g = x log2(e)
  always_ff @(posedge stage1_clk) begin
    x1 <= x;
  end

  always_ff @(posedge stage2_clk) begin
    g_product2 <= x1 * LOG2_E;
  end

  always_ff @(posedge stage3_clk) begin
    g3 <= g_product2[35:17] + 19'(round_up(64'(g_product2), 17));
    x3 <= x1;
  end

  // Round z = x g, formed by the divide, and split it into the integer n and the fraction f
  always_ff @(posedge stage5_clk) begin
    z5 <= z_product4[36:14] + 23'(round_up(64'(z_product4), 14));
  end

  assign n5 = z5[22:16];
  assign f5 = z5[15:0];

  // Horner step with C4
  always_ff @(posedge stage6_clk) begin
    h3_product6 <= f5 * POLY_C4;
  end

  always_ff @(posedge stage6_clk) begin
    f6 <= f5;
    n6 <= n5;
  end

  // Each step rounds (c << 16) + f h once. At a tie the even one of c + q and
  // c + q + 1 is kept, q being the floor of f h / 2^16, so the tie test reads
  // bit 16 of f h XOR the LSB of c.
  always_ff @(posedge stage7_clk) begin
    h3_7 <= 15'(POLY_C3 + 20'(h3_product6[26:16]) + 20'(round_up(64'(h3_product6) ^ (64'(POLY_C3[0]) << 16), 16)));
  end

  // Share one multiplier between the divide's d h1 in stage 7 and f h3 in
  // stage 8. f h3 is signed, so each operand has one bit more than d h1 needs.
  assign t_h2_a = live[6] ? 19'(d6) : 19'(f6);
  assign t_h2_b = live[6] ? 19'(h1_6) : 19'(h3_7);

  always_ff @(posedge t_h2_clk) begin
    t_h2_product <= t_h2_a * t_h2_b;
  end

  assign t_product7 = t_h2_product;
  assign h2_product8 = t_h2_product[31:0];

  // Horner step with C3, negative
  always_ff @(posedge stage9_clk) begin
    h2_9 <= 16'(POLY_C2 + 20'(h2_product8 >>> 16) + 20'(round_up(64'(h2_product8) ^ (64'(POLY_C2[0]) << 16), 16)));
  end

  always_ff @(posedge stage8_clk) begin
    f8 <= f6;
    n8 <= n6;
  end

  // Share one multiplier between the divide's d t0 in stage 9 and f h2 in stage 10
  assign q_h1_a = live[8] ? d8 : 18'(f8);
  assign q_h1_b = live[8] ? t0_8 : 17'(h2_9);

  always_ff @(posedge q_h1_clk) begin
    q_h1_product <= q_h1_a * q_h1_b;
  end

  assign q_product9 = q_h1_product;
  assign h1_product10 = q_h1_product[31:0];

  // Horner step with C2
  always_ff @(posedge stage11_clk) begin
    h1_11 <= 19'(POLY_C1 + 20'(h1_product10[31:16]) + 20'(round_up(64'(h1_product10) ^ (64'(POLY_C1[0]) << 16), 16)));
  end

  always_ff @(posedge stage10_clk) begin
    f10 <= f8;
    n10 <= n8;
  end

  // Share one multiplier between the divide's t0 r in stage 11 and f h1 in
  // stage 12. f h1 is signed, so each operand has one bit more than t0 r needs.
  assign t_h0_a = live[10] ? 18'(t0_10) : 18'(f10);
  assign t_h0_b = live[10] ? 19'(r10) : h1_11;

  always_ff @(posedge t_h0_clk) begin
    t_h0_product <= t_h0_a * t_h0_b;
  end

  assign t_product11 = t_h0_product[34:0];
  assign h0_product12 = t_h0_product;

  // Horner step with C1, negative
  always_ff @(posedge stage13_clk) begin
    h0_13 <= 19'(POLY_C0 + 20'(h0_product12 >>> 16) + 20'(round_up(64'(h0_product12) ^ (64'(POLY_C0[0]) << 16), 16)));
  end

  always_ff @(posedge stage12_clk) begin
    n12 <= n10;
  end

  // Shift by n, which gives zero from n = 19 on because h0 is at most 2^18
  always_comb begin
    shift = (n12 > 7'd19) ? 19 : int'(n12);
    quotient = h0_13 >> shift;
    carry = (shift != 0) && round_up(64'(h0_13), (shift == 0) ? 1 : shift);
  end

  always_ff @(posedge stage14_clk) begin
    value <= quotient + 19'(carry);
  end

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
    !live[0] |=> $stable(x1));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |-> !u_stage2_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |=> $stable(g_product2));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] |-> !u_stage3_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] |=> $stable({g3, x3}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] |-> !u_stage5_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[4] |=> $stable(z5));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[5] |-> !u_stage6_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[5] |=> $stable({h3_product6, f6, n6}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[6] |-> !u_stage7_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[6] |=> $stable(h3_7));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[6] && !live[7] |-> !u_t_h2_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[6] && !live[7] |=> $stable(t_h2_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[7] |-> !u_stage8_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[7] |=> $stable({f8, n8}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[8] |-> !u_stage9_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[8] |=> $stable(h2_9));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[8] && !live[9] |-> !u_q_h1_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[8] && !live[9] |=> $stable(q_h1_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[9] |-> !u_stage10_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[9] |=> $stable({f10, n10}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[10] |-> !u_stage11_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[10] |=> $stable(h1_11));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[10] && !live[11] |-> !u_t_h0_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[10] && !live[11] |=> $stable(t_h0_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[11] |-> !u_stage12_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[11] |=> $stable(n12));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[12] |-> !u_stage13_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[12] |=> $stable(h0_13));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[13] |-> !u_stage14_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[13] |=> $stable(value));

  // Load no copy while it holds a pair that has still to read it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[0] && live[1]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[5] && live[6]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[7] && live[8]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[9] && live[10]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[11] && live[12]));

  // Give each shared multiplier one pair at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[6] && valid[7]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[8] && valid[9]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[10] && valid[11]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[6] && live[7]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[8] && live[9]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[10] && live[11]));

endmodule
