// Round-robin arbiter

module rse_round_robin #(
  parameter int WIDTH = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [WIDTH-1:0]   request,
  output logic [WIDTH-1:0]   grant,
  output logic               granted
);

  // Positions after the last grant go first
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] after_grant;

  assign masked = request & after_last;
  assign candidates = (|masked) ? masked : request;
  assign grant = candidates & (~candidates + WIDTH'(1));
  assign granted = |request;

  assign after_grant = ~(grant | (grant - WIDTH'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (granted) begin
      after_last <= after_grant;
    end
  end

endmodule
