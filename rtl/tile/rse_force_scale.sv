// Pair tile force scale

module rse_force_scale (
  input  logic               clk,
  input  logic        [18:0] tp_floor,
  input  logic               tp_up,
  input  logic        [17:0] inv_r,
  input  logic        [17:0] inv_r2,
  input  logic        [18:0] exp_term,
  input  logic         [2:0] exponent,
  input  logic        [15:0] ewald_k,
  input  logic signed [15:0] home_q,
  input  logic signed [15:0] nbr_q,
  input  logic signed [23:0] disp_x,
  input  logic signed [23:0] disp_y,
  input  logic signed [23:0] disp_z,
  input  logic               in_cutoff,
  output logic signed [23:0] force_x,
  output logic signed [23:0] force_y,
  output logic signed [23:0] force_z
);

  import rse_pkg::round_up;
  import rse_pkg::round_carry;
  import rse_pkg::product_sticky;

  logic signed [23:0] disp [3];
  logic signed [23:0] disp1 [3];
  logic signed [23:0] disp2 [3];
  logic signed [23:0] disp3 [3];
  logic signed [23:0] disp4 [3];
  logic         [2:0] exponent1;
  logic         [2:0] exponent2;
  logic         [2:0] exponent3;
  logic         [2:0] exponent4;
  logic         [2:0] exponent5;
  logic               in_cutoff1;
  logic               in_cutoff2;
  logic               in_cutoff3;
  logic               in_cutoff4;
  logic               in_cutoff5;
  logic signed [31:0] qq1;
  logic signed [31:0] qq2;
  logic signed [31:0] qq3;
  logic        [36:0] b_product1;
  logic        [36:0] he_product1;
  int                 b_shift;
  logic        [17:0] b2;
  logic        [18:0] he2;
  logic        [36:0] g_product3;
  logic               g_sticky3;
  logic        [20:0] g_floor;
  logic               g_up;
  logic        [37:0] w_low4;
  logic signed [37:0] w_high4;
  logic               w_sticky4;
  logic signed [53:0] w_sum;
  logic signed [23:0] w5;
  logic signed [23:0] disp5 [3];
  logic         [2:0] exponent6;
  logic               in_cutoff6;
  int                 force_shift;
  logic signed [47:0] force_product6 [3];
  logic               force_sticky6 [3];
  int                 round_shift;
  logic signed [23:0] force7 [3];

  assign disp[0] = disp_x;
  assign disp[1] = disp_y;
  assign disp[2] = disp_z;

  // Form tp y, E yy and qi qj, with the carry of tp as one more row
  always_ff @(posedge clk) begin
    b_product1 <= inv_r * tp_floor + (tp_up ? 37'(inv_r) : 37'd0);
    he_product1 <= exp_term * inv_r2;
    qq1 <= home_q * nbr_q;
    exponent1 <= exponent;
    in_cutoff1 <= in_cutoff;
    disp1 <= disp;
  end

  // Round tp y by e, then add 2k. Adding after the rounding is exact because
  // k << (1 + e) is an even multiple of the rounding step.
  assign b_shift = 18 + int'(exponent1);

  always_ff @(posedge clk) begin
    b2 <= 18'((b_product1 >> b_shift) + 37'({ewald_k, 1'b0}) + 37'(round_up(64'(b_product1), b_shift)));
    he2 <= 19'(he_product1[36:17] + 20'(round_up(64'(he_product1), 17)));
    qq2 <= qq1;
    exponent2 <= exponent1;
    in_cutoff2 <= in_cutoff1;
    disp2 <= disp1;
  end

  // Form b he
  always_ff @(posedge clk) begin
    g_product3 <= b2 * he2;
    g_sticky3 <= product_sticky(64'(b2), 64'(he2), 14);
    qq3 <= qq2;
    exponent3 <= exponent2;
    in_cutoff3 <= in_cutoff2;
    disp3 <= disp2;
  end

  assign g_floor = g_product3[35:15];
  assign g_up = round_carry(64'(g_product3), 15, g_sticky3);

  // Form qi qj g in two halves of qi qj, with the carry of g as one more row
  always_ff @(posedge clk) begin
    w_low4 <= qq3[15:0] * g_floor + (g_up ? 38'(qq3[15:0]) : 38'd0);
    w_high4 <= $signed(qq3[31:16]) * $signed({1'b0, g_floor}) + (g_up ? 38'($signed(qq3[31:16])) : 38'sd0);
    w_sticky4 <= product_sticky(64'(qq3), 64'(g_floor) + 64'(g_up), 27);
    exponent4 <= exponent3;
    in_cutoff4 <= in_cutoff3;
    disp4 <= disp3;
  end

  // Add the halves and round w
  assign w_sum = (54'(w_high4) <<< 16) + 54'($signed({1'b0, w_low4}));

  always_ff @(posedge clk) begin
    w5 <= w_sum[51:28] + 24'(round_carry(64'(w_sum), 28, w_sticky4));
    exponent5 <= exponent4;
    in_cutoff5 <= in_cutoff4;
    disp5 <= disp4;
  end

  // Scale each component
  assign force_shift = 27 + 2 * int'(exponent5);

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      force_product6[axis] <= disp5[axis] * w5;
      force_sticky6[axis] <= product_sticky(64'(disp5[axis]), 64'(w5), force_shift - 1);
    end
    exponent6 <= exponent5;
    in_cutoff6 <= in_cutoff5;
  end

  // Round by 2e - 9 and clear the force beyond the cutoff
  assign round_shift = 27 + 2 * int'(exponent6);

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (in_cutoff6) begin
        force7[axis] <= 24'(force_product6[axis] >>> round_shift) + 24'(round_carry(64'(force_product6[axis]), round_shift, force_sticky6[axis]));
      end else begin
        force7[axis] <= 24'sd0;
      end
    end
  end

  assign force_x = force7[0];
  assign force_y = force7[1];
  assign force_z = force7[2];

endmodule
