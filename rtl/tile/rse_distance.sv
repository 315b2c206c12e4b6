// Pair tile minimum-image distance

module rse_distance (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic         [4:0] valid,
  input  logic        [23:0] home_x,
  input  logic        [23:0] home_y,
  input  logic        [23:0] home_z,
  input  logic        [23:0] nbr_x,
  input  logic        [23:0] nbr_y,
  input  logic        [23:0] nbr_z,
  input  logic        [31:0] cutoff_sq,
  output logic signed [23:0] disp_x,
  output logic signed [23:0] disp_y,
  output logic signed [23:0] disp_z,
  output logic               in_cutoff,
  output logic         [2:0] exponent,
  output logic        [17:0] mant_floor,
  output logic               mant_up
);

  logic        [23:0] home [3];
  logic        [23:0] nbr [3];
  logic signed [23:0] disp1 [3];
  logic signed [23:0] disp2 [3];
  logic signed [23:0] disp4 [3];
  logic               stage2_clk;
  logic signed [47:0] square2 [3];
  logic        [47:0] r2_3;
  logic               clamped;
  logic         [2:0] code;
  int                 shift;

  assign home[0] = home_x;
  assign home[1] = home_y;
  assign home[2] = home_z;
  assign nbr[0] = nbr_x;
  assign nbr[1] = nbr_y;
  assign nbr[2] = nbr_z;

  // Wrap the coordinate difference to the minimum image
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      disp1[axis] <= home[axis] - nbr[axis];
    end
  end

  // Square each component
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      square2[axis] <= disp1[axis] * disp1[axis];
    end
  end

  // Hold the displacement for stages 2 and 3
  rse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    disp2 <= disp1;
  end

  // Sum the squares
  always_ff @(posedge clk) begin
    r2_3 <= square2[0] + square2[1] + square2[2];
  end

  // Find the exponent of the clamped r^2 in base 4
  always_comb begin
    clamped = r2_3[47:36] == 12'd0;
    code = 3'd0;
    for (int candidate = 1; candidate < 6; candidate++) begin
      if (r2_3[2 * candidate + 36 +: 2] != 2'b00) begin
        code = 3'(candidate);
      end
    end
    shift = 20 + 2 * int'(code);
  end

  // Compare with the cutoff and round the mantissa
  always_ff @(posedge clk) begin
    in_cutoff <= r2_3[47:16] < cutoff_sq;
    exponent <= code;
    if (clamped) begin
      mant_floor <= 18'h10000;
      mant_up <= 1'b0;
    end else begin
      mant_floor <= 18'(r2_3 >> shift);
      mant_up <= rse_pkg::round_up(64'(r2_3), shift);
    end
    disp4 <= disp2;
  end

  assign disp_x = disp4[0];
  assign disp_y = disp4[1];
  assign disp_z = disp4[2];

  // Half-rate copy
  // Hold the checks until the reset has been low for eight cycles
  // A random power-up state of the reset synchronizer and its register stage
  // can pulse the reset low for a cycle or two, which clears too little.
  logic [3:0] reset_cycles = 4'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // Load no copy while it holds a pair that has still to read it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(valid[1] && valid[2]));

endmodule
