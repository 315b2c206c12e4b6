// Pair tile divide for the erfc argument

module rse_divide (
  input  logic        clk,
  input  logic [17:0] x,
  output logic [16:0] t_floor,
  output logic        t_up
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

  logic [34:0] px_product1;
  logic [17:0] d2;
  logic [17:0] d3;
  logic [17:0] d4;
  logic [17:0] d5;
  logic [17:0] d6;
  logic [17:0] d7;
  logic [17:0] d8;
  logic [17:0] d9;
  logic [17:0] d10;
  logic [17:0] d11;
  logic [31:0] h2_product3;
  logic [16:0] h2_4;
  logic [34:0] h1_product5;
  logic [17:0] h1_6;
  logic [35:0] t_product7;
  logic [16:0] t0_8;
  logic [16:0] t0_9;
  logic [16:0] t0_10;
  logic [34:0] q_product9;
  logic [17:0] r10;
  logic [34:0] t_product11;
  logic        t_sticky11;
  logic [16:0] t1_floor;
  logic        t1_up;
  logic [16:0] t1_12;
  logic [16:0] t1_13;
  logic [34:0] q_product12;
  logic [17:0] r13;
  logic [34:0] t_product14;
  logic        t_sticky14;

  // Scale x by p
  always_ff @(posedge clk) begin
    px_product1 <= ERFC_P * x;
  end

  // Form d = 1 + p x
  always_ff @(posedge clk) begin
    d2 <= 18'(ONE + px_product1[34:17] + round_up(64'(px_product1), 17));
  end

  // Seed: h2 = D2 - d D3
  always_ff @(posedge clk) begin
    h2_product3 <= d2 * SEED_D3;
    d3 <= d2;
  end

  always_ff @(posedge clk) begin
    h2_4 <= SEED_D2 - h2_product3[31:16] - round_up(64'(h2_product3), 16);
    d4 <= d3;
  end

  // Seed: h1 = D1 - d h2
  always_ff @(posedge clk) begin
    h1_product5 <= d4 * h2_4;
    d5 <= d4;
  end

  always_ff @(posedge clk) begin
    h1_6 <= SEED_D1 - h1_product5[34:17] - round_up(64'(h1_product5), 17);
    d6 <= d5;
  end

  // Seed: t0 = D0 - d h1
  always_ff @(posedge clk) begin
    t_product7 <= d6 * h1_6;
    d7 <= d6;
  end

  always_ff @(posedge clk) begin
    t0_8 <= 17'(SEED_D0 - t_product7[35:16] - round_up(64'(t_product7), 16));
    d8 <= d7;
  end

  // First step: r = 2 - d t
  always_ff @(posedge clk) begin
    q_product9 <= d8 * t0_8;
    t0_9 <= t0_8;
    d9 <= d8;
  end

  always_ff @(posedge clk) begin
    r10 <= 18'(TWO - q_product9[34:16] - round_up(64'(q_product9), 16));
    t0_10 <= t0_9;
    d10 <= d9;
  end

  // First step: t r
  always_ff @(posedge clk) begin
    t_product11 <= t0_10 * r10;
    t_sticky11 <= product_sticky(64'(t0_10), 64'(r10), 16);
    d11 <= d10;
  end

  assign t1_floor = t_product11[33:17];
  assign t1_up = round_carry(64'(t_product11), 17, t_sticky11);

  // Second step: round t and form d t, with the carry as one more row
  always_ff @(posedge clk) begin
    t1_12 <= t1_floor + t1_up;
    q_product12 <= d11 * t1_floor + (t1_up ? 35'(d11) : 35'd0);
  end

  // Second step: r = 2 - d t
  always_ff @(posedge clk) begin
    r13 <= 18'(TWO - q_product12[34:16] - round_up(64'(q_product12), 16));
    t1_13 <= t1_12;
  end

  // Second step: t r
  always_ff @(posedge clk) begin
    t_product14 <= t1_13 * r13;
    t_sticky14 <= product_sticky(64'(t1_13), 64'(r13), 16);
  end

  assign t_floor = t_product14[33:17];
  assign t_up = round_carry(64'(t_product14), 17, t_sticky14);

endmodule
