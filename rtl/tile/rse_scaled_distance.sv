// Pair tile scaled distance

module rse_scaled_distance (
  input  logic        clk,
  input  logic [18:0] mant,
  input  logic [16:0] y_floor,
  input  logic        y_up,
  input  logic  [2:0] exponent,
  input  logic [15:0] alpha,
  output logic [17:0] x,
  output logic [17:0] inv_r,
  output logic [17:0] inv_r2
);

  import rse_pkg::round_up;
  import rse_pkg::round_carry;
  import rse_pkg::product_sticky;

  localparam logic [17:0] X_MAX = 18'h3ffff;

  logic [17:0] y1;
  logic [17:0] y2;
  logic [17:0] y3;
  logic [17:0] yy2;
  logic [17:0] yy3;
  logic  [2:0] exponent1;
  logic  [2:0] exponent2;
  logic [36:0] s_product1;
  logic        s_sticky1;
  logic [35:0] yy_product1;
  logic [17:0] s_floor;
  logic        s_up;
  logic [33:0] x_product2;
  int          shift;
  logic [21:0] x_rounded;

  // Round y, form m y and y y, with the carry of y as one more row
  always_ff @(posedge clk) begin
    y1 <= y_floor + y_up;
    s_product1 <= mant * y_floor + (y_up ? 37'(mant) : 37'd0);
    s_sticky1 <= product_sticky(64'(mant), 64'(y_floor) + 64'(y_up), 16);
    yy_product1 <= y_floor * y_floor + (y_up ? 36'({y_floor, 1'b1}) : 36'd0);
    exponent1 <= exponent;
  end

  assign s_floor = s_product1[34:17];
  assign s_up = round_carry(64'(s_product1), 17, s_sticky1);

  // Form alpha s and round y y
  always_ff @(posedge clk) begin
    x_product2 <= alpha * s_floor + (s_up ? 34'(alpha) : 34'd0);
    yy2 <= 18'(yy_product1[35:17] + round_up(64'(yy_product1), 17));
    y2 <= y1;
    exponent2 <= exponent1;
  end

  // Round alpha s by 36 - e and saturate below 8
  always_comb begin
    shift = 18 - int'(exponent2);
    x_rounded = 22'(x_product2 >> shift) + 22'(round_up(64'(x_product2), shift));
  end

  always_ff @(posedge clk) begin
    x <= (x_rounded > 22'(X_MAX)) ? X_MAX : x_rounded[17:0];
    y3 <= y2;
    yy3 <= yy2;
  end

  assign inv_r = y3;
  assign inv_r2 = yy3;

endmodule
