// Pair tile force pipeline

module rse_pair_pipe #(
  parameter int TAG_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic   [TAG_W-1:0] in_tag,
  input  logic        [23:0] home_x,
  input  logic        [23:0] home_y,
  input  logic        [23:0] home_z,
  input  logic        [15:0] home_q,
  input  logic        [23:0] nbr_x,
  input  logic        [23:0] nbr_y,
  input  logic        [23:0] nbr_z,
  input  logic        [15:0] nbr_q,
  input  logic        [31:0] cfg_cutoff_sq,
  input  logic        [15:0] cfg_alpha,
  input  logic        [15:0] cfg_ewald_k,
  output logic               out_valid,
  output logic   [TAG_W-1:0] out_tag,
  output logic        [23:0] out_fx,
  output logic        [23:0] out_fy,
  output logic        [23:0] out_fz
);

  // Unit latencies
  localparam int DISTANCE_LATENCY = 4;
  localparam int RSQRT_LATENCY = 12;
  localparam int SCALED_LATENCY = 3;
  localparam int DIVIDE_LATENCY = 14;
  localparam int EXP_LATENCY = 13;
  localparam int ERFC_LATENCY = 9;
  localparam int FORCE_LATENCY = 7;

  // Stages at which each result is registered
  localparam int DISTANCE_STAGE = DISTANCE_LATENCY;
  localparam int RSQRT_STAGE = DISTANCE_STAGE + RSQRT_LATENCY;
  localparam int SCALED_STAGE = RSQRT_STAGE + SCALED_LATENCY;
  localparam int DIVIDE_STAGE = SCALED_STAGE + DIVIDE_LATENCY;
  localparam int EXP_STAGE = SCALED_STAGE + EXP_LATENCY;
  localparam int ERFC_STAGE = DIVIDE_STAGE + ERFC_LATENCY;
  localparam int LATENCY = ERFC_STAGE + FORCE_LATENCY;

  if (LATENCY != rse_pkg::PAIR_PIPE_LATENCY) begin : g_latency_check
    $fatal(1, "rse_pair_pipe latency %0d differs from PAIR_PIPE_LATENCY", LATENCY);
  end

  logic         [LATENCY-1:0] valid_stage;
  logic                [31:0] cutoff_sq;
  logic                [15:0] alpha;
  logic                [15:0] ewald_k;
  logic signed         [23:0] disp_x;
  logic signed         [23:0] disp_y;
  logic signed         [23:0] disp_z;
  logic                       in_cutoff;
  logic                 [2:0] exponent;
  logic                [17:0] mant_floor;
  logic                       mant_up;
  logic                [18:0] mant;
  logic                [16:0] y_floor;
  logic                       y_up;
  logic                 [2:0] exponent_rsqrt;
  logic                [17:0] x;
  logic                [17:0] inv_r;
  logic                [17:0] inv_r2;
  logic                [16:0] t_floor;
  logic                       t_up;
  logic                [18:0] exp_term;
  logic                [18:0] tp_floor;
  logic                       tp_up;
  logic                [17:0] inv_r_late;
  logic                [17:0] inv_r2_late;
  logic                [18:0] exp_term_late;
  logic                [75:0] geometry;
  logic                [75:0] geometry_late;
  logic                [31:0] charges_late;
  logic signed         [23:0] force_x;
  logic signed         [23:0] force_y;
  logic signed         [23:0] force_z;

  // Copy the configuration beside the datapath. It is stable for a whole run, so
  // the one cycle of lag is never seen.
  always_ff @(posedge clk) begin
    cutoff_sq <= cfg_cutoff_sq;
    alpha <= cfg_alpha;
    ewald_k <= cfg_ewald_k;
  end

  // Track valid pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_stage[LATENCY-1];

  rse_delay #(
    .WIDTH(TAG_W),
    .DEPTH(LATENCY)
  ) u_tag_delay (
    .clk(clk),
    .in (in_tag),
    .out(out_tag)
  );

  // Distance, cutoff test and mantissa of r^2
  rse_distance u_distance (
    .clk       (clk),
    .home_x    (home_x),
    .home_y    (home_y),
    .home_z    (home_z),
    .nbr_x     (nbr_x),
    .nbr_y     (nbr_y),
    .nbr_z     (nbr_z),
    .cutoff_sq (cutoff_sq),
    .disp_x    (disp_x),
    .disp_y    (disp_y),
    .disp_z    (disp_z),
    .in_cutoff (in_cutoff),
    .exponent  (exponent),
    .mant_floor(mant_floor),
    .mant_up   (mant_up)
  );

  // Reciprocal square root of the mantissa
  rse_rsqrt u_rsqrt (
    .clk       (clk),
    .mant_floor(mant_floor),
    .mant_up   (mant_up),
    .mant      (mant),
    .y_floor   (y_floor),
    .y_up      (y_up)
  );

  rse_delay #(
    .WIDTH(3),
    .DEPTH(RSQRT_LATENCY)
  ) u_exponent_delay (
    .clk(clk),
    .in (exponent),
    .out(exponent_rsqrt)
  );

  // Scaled distance, 1/r and 1/r^2
  rse_scaled_distance u_scaled_distance (
    .clk     (clk),
    .mant    (mant),
    .y_floor (y_floor),
    .y_up    (y_up),
    .exponent(exponent_rsqrt),
    .alpha   (alpha),
    .x       (x),
    .inv_r   (inv_r),
    .inv_r2  (inv_r2)
  );

  // Divide and exponential side by side
  rse_divide u_divide (
    .clk    (clk),
    .x      (x),
    .t_floor(t_floor),
    .t_up   (t_up)
  );

  rse_exp u_exp (
    .clk  (clk),
    .x    (x),
    .value(exp_term)
  );

  // Erfc polynomial
  rse_erfc u_erfc (
    .clk     (clk),
    .t_floor (t_floor),
    .t_up    (t_up),
    .tp_floor(tp_floor),
    .tp_up   (tp_up)
  );

  // Align the operands of the force scale
  rse_delay #(
    .WIDTH(36),
    .DEPTH(ERFC_STAGE - SCALED_STAGE)
  ) u_inverse_delay (
    .clk(clk),
    .in ({inv_r, inv_r2}),
    .out({inv_r_late, inv_r2_late})
  );

  rse_delay #(
    .WIDTH(19),
    .DEPTH(ERFC_STAGE - EXP_STAGE)
  ) u_exp_delay (
    .clk(clk),
    .in (exp_term),
    .out(exp_term_late)
  );

  assign geometry = {disp_x, disp_y, disp_z, exponent, in_cutoff};

  rse_delay #(
    .WIDTH(76),
    .DEPTH(ERFC_STAGE - DISTANCE_STAGE)
  ) u_geometry_delay (
    .clk(clk),
    .in (geometry),
    .out(geometry_late)
  );

  rse_delay #(
    .WIDTH(32),
    .DEPTH(ERFC_STAGE)
  ) u_charge_delay (
    .clk(clk),
    .in ({home_q, nbr_q}),
    .out(charges_late)
  );

  // Force scale and components
  rse_force_scale u_force_scale (
    .clk      (clk),
    .tp_floor (tp_floor),
    .tp_up    (tp_up),
    .inv_r    (inv_r_late),
    .inv_r2   (inv_r2_late),
    .exp_term (exp_term_late),
    .exponent (geometry_late[3:1]),
    .ewald_k  (ewald_k),
    .home_q   (charges_late[31:16]),
    .nbr_q    (charges_late[15:0]),
    .disp_x   (geometry_late[75:52]),
    .disp_y   (geometry_late[51:28]),
    .disp_z   (geometry_late[27:4]),
    .in_cutoff(geometry_late[0]),
    .force_x  (force_x),
    .force_y  (force_y),
    .force_z  (force_z)
  );

  assign out_fx = force_x;
  assign out_fy = force_y;
  assign out_fz = force_z;

endmodule
