// Pair tile force pipeline

module rse_pair_pipe #(
  parameter int TAG_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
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
  localparam int EXP_LATENCY = 14;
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

  if (EXP_STAGE != DIVIDE_STAGE) begin : g_exp_check
    $fatal(1, "rse_exp shares multipliers with rse_divide and must end with it");
  end

  // Stages of the values that leave a unit early or come in late
  localparam int QQ_STAGE = DISTANCE_STAGE + 2;
  localparam int EXPONENT_STAGE = RSQRT_STAGE + 2;
  localparam int Y_STAGE = SCALED_STAGE + 12;

  // Half-rate lines. Each copy loads when its pair arrives and holds it for
  // two stages, so the copy that loads in stage s serves stages s and s + 1.
  localparam int CHARGE_COPIES = DISTANCE_STAGE / 2;
  localparam int GEOMETRY_COPIES = (ERFC_STAGE - DISTANCE_STAGE) / 2;
  localparam int QQ_COPIES = (ERFC_STAGE - QQ_STAGE) / 2;
  localparam int INVERSE_COPIES = (ERFC_STAGE - SCALED_STAGE - 1) / 2;

  logic         [LATENCY-1:0] valid_stage;
  logic           [LATENCY:0] stage_valid;
  logic [LATENCY-1:DISTANCE_STAGE] live_stage;
  logic [LATENCY-1:DISTANCE_STAGE+1] live_line;
  logic                       stage_clk [ERFC_STAGE + 1];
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
  logic signed         [31:0] qq;
  logic                [18:0] mant;
  logic                [16:0] y1;
  logic                [18:0] z;
  logic                [17:0] x;
  logic                [17:0] inv_r;
  logic                [17:0] x3;
  logic                [18:0] g3;
  logic                [36:0] z_product4;
  logic                [17:0] d6;
  logic                [17:0] h1_6;
  logic                [17:0] d8;
  logic                [16:0] t0_8;
  logic                [16:0] t0_10;
  logic                [17:0] r10;
  logic                [35:0] t_product7;
  logic                [34:0] q_product9;
  logic                [34:0] t_product11;
  logic                [16:0] t_floor;
  logic                       t_up;
  logic                [17:0] yy;
  logic                [18:0] exp_term;
  logic                [17:0] t8;
  logic                [17:0] h0_8;
  logic                [18:0] he;
  logic                [17:0] inv_r_late;
  logic                [74:0] geometry;
  logic                [74:0] geometry_line [GEOMETRY_COPIES + 1];
  logic                [31:0] charge_line [CHARGE_COPIES + 1];
  logic                [31:0] qq_line [QQ_COPIES + 1];
  logic                [17:0] inverse_line [INVERSE_COPIES + 1];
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
  assign stage_valid = {valid_stage, in_valid};

  // Track the valid pairs inside the cutoff, indexed by stage. Every data
  // register from stage 5 on loads only for a live pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_line <= '0;
    end else begin
      live_line <= live_stage[LATENCY-2:DISTANCE_STAGE];
    end
  end

  assign live_stage = {live_line, stage_valid[DISTANCE_STAGE] && in_cutoff};

  // Keep the tag at full rate. A half-rate tag would hold the last flag of a
  // pair that has left until the next pair reached the end of the line.
  rse_delay #(
    .WIDTH(TAG_W),
    .DEPTH(LATENCY)
  ) u_tag_delay (
    .clk(clk),
    .in (in_tag),
    .out(out_tag)
  );

  // Gate each stage in which a line of the pipeline loads, from the valid
  // bit of the stage before up to the cutoff test and from its live bit
  // after it. The lines from the issue registers and from the distance load
  // on odd stages, and the 1/r line on even ones and at its end.
  logic stage_load [ERFC_STAGE + 1];

  for (genvar stage = 1; stage <= ERFC_STAGE; stage++) begin : g_gate
    if (stage % 2 == 1 || stage > SCALED_STAGE) begin : g_used
      if (stage <= DISTANCE_STAGE) begin : g_valid
        assign stage_load[stage] = stage_valid[stage - 1];
      end else begin : g_live
        assign stage_load[stage] = live_stage[stage - 1];
      end

      rse_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_load[stage]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[stage])
      );
    end else begin : g_unused
      assign stage_load[stage] = 1'b0;
      assign stage_clk[stage] = 1'b0;
    end
  end

  // Carry the charges to the reciprocal square root, which forms qi qj
  assign charge_line[0] = {home_q, nbr_q};

  for (genvar index = 0; index < CHARGE_COPIES; index++) begin : g_charge
    logic [31:0] copy;

    always_ff @(posedge stage_clk[1 + 2 * index]) begin
      copy <= charge_line[index];
    end

    assign charge_line[index + 1] = copy;
  end

  // Distance, cutoff test and mantissa of r^2
  rse_distance u_distance (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid     (stage_valid[DISTANCE_STAGE:0]),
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

  // Reciprocal square root of the mantissa, and qi qj
  rse_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid     (stage_valid[RSQRT_STAGE:DISTANCE_STAGE]),
    .live      (live_stage[RSQRT_STAGE:DISTANCE_STAGE]),
    .mant_floor(mant_floor),
    .mant_up   (mant_up),
    .home_q    (charge_line[CHARGE_COPIES][31:16]),
    .nbr_q     (charge_line[CHARGE_COPIES][15:0]),
    .qq        (qq),
    .mant      (mant),
    .y1        (y1),
    .z         (z)
  );

  // Carry the geometry to the force scale, with the exponent taken on the way
  assign geometry = {disp_x, disp_y, disp_z, exponent};
  assign geometry_line[0] = geometry;

  for (genvar index = 0; index < GEOMETRY_COPIES; index++) begin : g_geometry
    logic [74:0] copy;

    always_ff @(posedge stage_clk[DISTANCE_STAGE + 1 + 2 * index]) begin
      copy <= geometry_line[index];
    end

    assign geometry_line[index + 1] = copy;
  end

  // Carry qi qj to the force scale
  assign qq_line[0] = qq;

  for (genvar index = 0; index < QQ_COPIES; index++) begin : g_qq
    logic [31:0] copy;

    always_ff @(posedge stage_clk[QQ_STAGE + 1 + 2 * index]) begin
      copy <= qq_line[index];
    end

    assign qq_line[index + 1] = copy;
  end

  // Scaled distance and 1/r
  rse_scaled_distance u_scaled_distance (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .valid   (stage_valid[SCALED_STAGE:RSQRT_STAGE - 1]),
    .live    (live_stage[SCALED_STAGE:RSQRT_STAGE - 1]),
    .y1      (y1),
    .z       (z),
    .mant    (mant),
    .exponent(geometry_line[(EXPONENT_STAGE - DISTANCE_STAGE + 1) / 2][2:0]),
    .alpha   (alpha),
    .x       (x),
    .inv_r   (inv_r)
  );

  // Carry 1/r to the divide, which squares it, and to the force scale. The
  // line has an odd length and ends with a full-rate register.
  assign inverse_line[0] = inv_r;

  for (genvar index = 0; index < INVERSE_COPIES; index++) begin : g_inverse
    logic [17:0] copy;

    always_ff @(posedge stage_clk[SCALED_STAGE + 1 + 2 * index]) begin
      copy <= inverse_line[index];
    end

    assign inverse_line[index + 1] = copy;
  end

  always_ff @(posedge stage_clk[ERFC_STAGE]) begin
    inv_r_late <= inverse_line[INVERSE_COPIES];
  end

  // Divide and exponential side by side, on shared multipliers
  rse_divide u_divide (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid      (stage_valid[DIVIDE_STAGE:SCALED_STAGE]),
    .live       (live_stage[DIVIDE_STAGE:SCALED_STAGE]),
    .x          (x),
    .y          (inverse_line[(Y_STAGE - SCALED_STAGE + 1) / 2]),
    .x3         (x3),
    .g3         (g3),
    .t_product7 (t_product7),
    .q_product9 (q_product9),
    .t_product11(t_product11),
    .z_product4 (z_product4),
    .d6         (d6),
    .h1_6       (h1_6),
    .d8         (d8),
    .t0_8       (t0_8),
    .t0_10      (t0_10),
    .r10        (r10),
    .t_floor    (t_floor),
    .t_up       (t_up),
    .yy         (yy)
  );

  rse_exp u_exp (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid      (stage_valid[EXP_STAGE:SCALED_STAGE]),
    .live       (live_stage[EXP_STAGE:SCALED_STAGE]),
    .x          (x),
    .z_product4 (z_product4),
    .d6         (d6),
    .h1_6       (h1_6),
    .d8         (d8),
    .t0_8       (t0_8),
    .t0_10      (t0_10),
    .r10        (r10),
    .x3         (x3),
    .g3         (g3),
    .t_product7 (t_product7),
    .q_product9 (q_product9),
    .t_product11(t_product11),
    .value      (exp_term)
  );

  // Erfc polynomial and he = E yy
  rse_erfc u_erfc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .valid   (stage_valid[ERFC_STAGE:DIVIDE_STAGE]),
    .live    (live_stage[ERFC_STAGE:DIVIDE_STAGE]),
    .t_floor (t_floor),
    .t_up    (t_up),
    .yy      (yy),
    .exp_term(exp_term),
    .t8      (t8),
    .h0_8    (h0_8),
    .he      (he)
  );

  // Force scale and components
  rse_force_scale u_force_scale (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid    (stage_valid[LATENCY:ERFC_STAGE - 1]),
    .live     (live_stage[LATENCY-1:ERFC_STAGE - 1]),
    .t8       (t8),
    .h0_8     (h0_8),
    .inv_r    (inv_r_late),
    .he       (he),
    .qq       (qq_line[QQ_COPIES]),
    .exponent (geometry_line[GEOMETRY_COPIES][2:0]),
    .ewald_k  (ewald_k),
    .disp_x   (geometry_line[GEOMETRY_COPIES][74:51]),
    .disp_y   (geometry_line[GEOMETRY_COPIES][50:27]),
    .disp_z   (geometry_line[GEOMETRY_COPIES][26:3]),
    .force_x  (force_x),
    .force_y  (force_y),
    .force_z  (force_z)
  );

  assign out_fx = force_x;
  assign out_fy = force_y;
  assign out_fz = force_z;

  // Issue spacing, live bits and the pipeline's own half-rate lines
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

  // Every shared multiplier and half-rate copy relies on pairs at least two cycles apart
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(in_valid && valid_stage[0]));

  // Keep every live bit on a valid pair
  for (genvar stage = DISTANCE_STAGE; stage < LATENCY; stage++) begin : g_live_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      live_stage[stage] |-> stage_valid[stage]);
  end

  // Load no copy while it holds a pair that has still to read it
  for (genvar stage = 1; stage < ERFC_STAGE; stage++) begin : g_copy_check
    if (stage <= DISTANCE_STAGE && stage % 2 == 1) begin : g_valid
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        !(stage_valid[stage - 1] && stage_valid[stage]));
    end else if (stage % 2 == 1 || stage > SCALED_STAGE) begin : g_live
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        !(live_stage[stage - 1] && live_stage[stage]));
    end
  end

  // Open no gate and change no copy for an outside pair
  for (genvar index = 0; index < GEOMETRY_COPIES; index++) begin : g_geometry_check
    localparam int LOAD = DISTANCE_STAGE + 1 + 2 * index;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !live_stage[LOAD - 1] |-> !stage_load[LOAD]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !live_stage[LOAD - 1] |=> $stable(geometry_line[index + 1]));
  end

  for (genvar index = 0; index < QQ_COPIES; index++) begin : g_qq_check
    localparam int LOAD = QQ_STAGE + 1 + 2 * index;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !live_stage[LOAD - 1] |-> !stage_load[LOAD]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !live_stage[LOAD - 1] |=> $stable(qq_line[index + 1]));
  end

  for (genvar index = 0; index < INVERSE_COPIES; index++) begin : g_inverse_check
    localparam int LOAD = SCALED_STAGE + 1 + 2 * index;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !live_stage[LOAD - 1] |-> !stage_load[LOAD]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !live_stage[LOAD - 1] |=> $stable(inverse_line[index + 1]));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live_stage[ERFC_STAGE - 1] |-> !stage_load[ERFC_STAGE]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live_stage[ERFC_STAGE - 1] |=> $stable(inv_r_late));

endmodule
