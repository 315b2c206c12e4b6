// Pair tile reciprocal square root

module rse_rsqrt (
  input  logic        clk,
  input  logic [17:0] mant_floor,
  input  logic        mant_up,
  output logic [18:0] mant,
  output logic [16:0] y_floor,
  output logic        y_up
);

  import rse_pkg::round_up;
  import rse_pkg::round_carry;
  import rse_pkg::product_sticky;

  // Seed and Newton coefficients
  localparam logic [17:0] SEED_C0 = 18'd176893;
  localparam logic [16:0] SEED_C1 = 17'd110436;
  localparam logic [13:0] SEED_C2 = 14'd13867;
  localparam logic [18:0] THREE = 19'd393216;

  logic [18:0] mant1;
  logic [18:0] mant2;
  logic [18:0] mant3;
  logic [18:0] mant4;
  logic [18:0] mant5;
  logic [18:0] mant6;
  logic [18:0] mant7;
  logic [18:0] mant8;
  logic [18:0] mant9;
  logic [18:0] mant10;
  logic [18:0] mant11;
  logic [18:0] mant12;
  logic [31:0] c2_product1;
  logic [16:0] u2;
  logic [35:0] mu_product3;
  logic [16:0] y0_4;
  logic [16:0] y0_5;
  logic [16:0] y0_6;
  logic [16:0] y0_7;
  logic [33:0] yy_product5;
  logic        yy_sticky5;
  logic [35:0] mv_product6;
  logic [18:0] z7;
  logic [35:0] yz_product8;
  logic        yz_sticky8;
  logic [16:0] y1_floor;
  logic        y1_up;
  logic [16:0] y1_9;
  logic [16:0] y1_10;
  logic [16:0] y1_11;
  logic [33:0] yy_product9;
  logic        yy_sticky9;
  logic [35:0] mv_product10;
  logic [18:0] z11;
  logic [35:0] yz_product12;
  logic        yz_sticky12;

  // Seed, stage 1: m and C2 m. The carry that rounds the mantissa enters the product as
  // one more partial-product row, which keeps the rounding out of the multiplier's path.
  always_ff @(posedge clk) begin
    mant1 <= mant_floor + mant_up;
    c2_product1 <= SEED_C2 * mant_floor + (mant_up ? 32'(SEED_C2) : 32'd0);
  end

  // Seed, stage 2: u = C1 - C2 m
  always_ff @(posedge clk) begin
    u2 <= SEED_C1 - c2_product1[31:16] - round_up(64'(c2_product1), 16);
    mant2 <= mant1;
  end

  // Seed, stage 3: m u
  always_ff @(posedge clk) begin
    mu_product3 <= mant2 * u2;
    mant3 <= mant2;
  end

  // Seed, stage 4: y0 = C0 - m u
  always_ff @(posedge clk) begin
    y0_4 <= 17'(SEED_C0 - mu_product3[35:17] - round_up(64'(mu_product3), 17));
    mant4 <= mant3;
  end

  // First step: y y
  always_ff @(posedge clk) begin
    yy_product5 <= y0_4 * y0_4;
    yy_sticky5 <= product_sticky(64'(y0_4), 64'(y0_4), 16);
    y0_5 <= y0_4;
    mant5 <= mant4;
  end

  // First step: m v
  always_ff @(posedge clk) begin
    mv_product6 <= mant5 * yy_product5[33:17] + (round_carry(64'(yy_product5), 17, yy_sticky5) ? 36'(mant5) : 36'd0);
    y0_6 <= y0_5;
    mant6 <= mant5;
  end

  // First step: z = 3 - m v
  always_ff @(posedge clk) begin
    z7 <= 19'(THREE - mv_product6[35:16] - round_up(64'(mv_product6), 16));
    y0_7 <= y0_6;
    mant7 <= mant6;
  end

  // First step: y z
  always_ff @(posedge clk) begin
    yz_product8 <= y0_7 * z7;
    yz_sticky8 <= product_sticky(64'(y0_7), 64'(z7), 17);
    mant8 <= mant7;
  end

  assign y1_floor = yz_product8[34:18];
  assign y1_up = round_carry(64'(yz_product8), 18, yz_sticky8);

  // Second step: round y and square it, with the carry as one more row
  always_ff @(posedge clk) begin
    y1_9 <= y1_floor + y1_up;
    yy_product9 <= y1_floor * y1_floor + (y1_up ? 34'({y1_floor, 1'b1}) : 34'd0);
    yy_sticky9 <= product_sticky(64'(y1_floor) + 64'(y1_up), 64'(y1_floor) + 64'(y1_up), 16);
    mant9 <= mant8;
  end

  // Second step: m v
  always_ff @(posedge clk) begin
    mv_product10 <= mant9 * yy_product9[33:17] + (round_carry(64'(yy_product9), 17, yy_sticky9) ? 36'(mant9) : 36'd0);
    y1_10 <= y1_9;
    mant10 <= mant9;
  end

  // Second step: z = 3 - m v
  always_ff @(posedge clk) begin
    z11 <= 19'(THREE - mv_product10[35:16] - round_up(64'(mv_product10), 16));
    y1_11 <= y1_10;
    mant11 <= mant10;
  end

  // Second step: y z
  always_ff @(posedge clk) begin
    yz_product12 <= y1_11 * z11;
    yz_sticky12 <= product_sticky(64'(y1_11), 64'(z11), 17);
    mant12 <= mant11;
  end

  assign mant = mant12;
  assign y_floor = yz_product12[34:18];
  assign y_up = round_carry(64'(yz_product12), 18, yz_sticky12);

endmodule
