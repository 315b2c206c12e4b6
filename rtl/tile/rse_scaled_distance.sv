// Pair tile scaled distance

module rse_scaled_distance (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:-1] valid,
  input  logic [3:-1] live,
  input  logic [16:0] y1,
  input  logic [18:0] z,
  input  logic [18:0] mant,
  input  logic  [2:0] exponent,
  input  logic [15:0] alpha,
  output logic [17:0] x,
  output logic [17:0] inv_r
);

  import rse_pkg::round_up;
  import rse_pkg::round_carry;
  import rse_pkg::product_sticky;

  localparam logic [17:0] X_MAX = 18'h3ffff;

  // The last Newton product y1 z comes from the stage before the unit (-1),
  // and the exponent is taken in stage 2 from the pipeline's geometry line.
  logic        stage0_clk;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        yz_s_clk;
  logic [18:0] yz_s_a;
  logic [16:0] yz_s_b;
  logic        yz_s_row;
  logic [36:0] yz_s_product;
  logic [35:0] yz_product0;
  logic        yz_sticky0;
  logic [16:0] y_floor;
  logic        y_up;
  logic [17:0] rounded_y1;
  logic [17:0] rounded_y2;
  logic [36:0] s_product1;
  logic        s_sticky1;
  logic [17:0] s_floor;
  logic        s_up;
  logic [33:0] x_product2;
  int          shift;
  logic [21:0] x_rounded;

  // Gated clocks of each stage and the shared product register
  rse_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (live[-1]),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  rse_clock_gate u_yz_s_gate (
    .clk         (clk),
    .enable      (live[-1] || live[0]),
    .test_enable (scan_en),
    .gated_clk   (yz_s_clk)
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

  // Share one multiplier between y1 z in stage 0 and m y in stage 1. The
  // carry of y enters m y as one more row, which the select turns off for y1 z.
  assign y_floor = yz_product0[34:18];
  assign y_up = round_carry(64'(yz_product0), 18, yz_sticky0);
  assign yz_s_a = live[-1] ? z : mant;
  assign yz_s_b = live[-1] ? y1 : y_floor;
  assign yz_s_row = !live[-1] && y_up;

  always_ff @(posedge yz_s_clk) begin
    yz_s_product <= yz_s_a * yz_s_b + (yz_s_row ? 37'(mant) : 37'd0);
  end

  assign yz_product0 = yz_s_product[35:0];
  assign s_product1 = yz_s_product;

  // Form y z
  always_ff @(posedge stage0_clk) begin
    yz_sticky0 <= product_sticky(64'(y1), 64'(z), 17);
  end

  // Round y and form m y
  always_ff @(posedge stage1_clk) begin
    rounded_y1 <= y_floor + y_up;
    s_sticky1 <= product_sticky(64'(mant), 64'(y_floor) + 64'(y_up), 16);
  end

  assign s_floor = s_product1[34:17];
  assign s_up = round_carry(64'(s_product1), 17, s_sticky1);

  // Form alpha s
  always_ff @(posedge stage2_clk) begin
    x_product2 <= alpha * s_floor + (s_up ? 34'(alpha) : 34'd0);
  end

  // Hold 1/r for stages 2 and 3
  always_ff @(posedge stage2_clk) begin
    rounded_y2 <= rounded_y1;
  end

  // Round alpha s by 36 - e and saturate below 8
  always_comb begin
    shift = 18 - int'(exponent);
    x_rounded = 22'(x_product2 >> shift) + 22'(round_up(64'(x_product2), shift));
  end

  always_ff @(posedge stage3_clk) begin
    x <= (x_rounded > 22'(X_MAX)) ? X_MAX : x_rounded[17:0];
  end

  assign inv_r = rounded_y2;

  // Live gates, half-rate copy and shared multiplier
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
    !live[-1] |=> $stable(yz_sticky0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[-1] && !live[0] |-> !u_yz_s_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[-1] && !live[0] |=> $stable(yz_s_product));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[0] |-> !u_stage1_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[0] |=> $stable({rounded_y1, s_sticky1}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |-> !u_stage2_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[1] |=> $stable({x_product2, rounded_y2}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] |-> !u_stage3_gate.enable);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !live[2] |=> $stable(x));

  // Load no copy while it holds a pair that has still to read it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[1] && live[2]));

  // Give the shared multiplier one pair at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[-1] && valid[0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(live[-1] && live[0]));

endmodule
