// Shared return bus for one half of the array

module rse_return_bus #(
  parameter int TILES_PER_BUS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [TILES_PER_BUS-1:0]    force_valid,
  output logic [TILES_PER_BUS-1:0]    force_ready,
  input  logic [11*TILES_PER_BUS-1:0] force_slot,
  input  logic [24*TILES_PER_BUS-1:0] force_fx,
  input  logic [24*TILES_PER_BUS-1:0] force_fy,
  input  logic [24*TILES_PER_BUS-1:0] force_fz,
  input  logic [7:0]                  bank_full,
  output logic                        bus_valid,
  output logic [7:0]                  bus_bank,
  output logic [7:0]                  bus_address,
  output logic [71:0]                 bus_force,
  output logic                        busy
);

  // Hold one return in front of each tile, with ready from a flop
  logic [TILES_PER_BUS-1:0] held;
  logic [TILES_PER_BUS-1:0] held_next;
  logic [TILES_PER_BUS-1:0] accept;
  logic [7:0]               held_bank [TILES_PER_BUS];
  logic [7:0]               held_address [TILES_PER_BUS];
  logic [71:0]              held_force [TILES_PER_BUS];
  logic [TILES_PER_BUS-1:0] grant;
  logic                     granted;

  assign accept = force_valid & force_ready;
  assign held_next = accept | (held & ~grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      force_ready <= '0;
    end else begin
      held <= held_next;
      force_ready <= ~held_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES_PER_BUS; t++) begin
      if (accept[t]) begin
        held_bank[t] <= 8'd1 << force_slot[11 * t +: 3];
        held_address[t] <= force_slot[11 * t + 3 +: 8];
        held_force[t] <= {force_fz[24 * t +: 24], force_fy[24 * t +: 24], force_fx[24 * t +: 24]};
      end
    end
  end

  // Send a return only while the bank's entry for this bus is free. The
  // full flags come from the bank slices and are registered here before the
  // arbiter, so a flag is a cycle old. A return sent in the last two cycles
  // therefore blocks its bank as well, because its flag is not yet seen.
  logic [7:0]               full_seen;
  logic [7:0]               sent_before;
  logic [7:0]               blocked;
  logic [TILES_PER_BUS-1:0] eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_seen <= '0;
      sent_before <= '0;
    end else begin
      full_seen <= bank_full;
      sent_before <= bus_valid ? bus_bank : 8'd0;
    end
  end

  assign blocked = full_seen | sent_before | (bus_valid ? bus_bank : 8'd0);

  always_comb begin
    for (int t = 0; t < TILES_PER_BUS; t++) begin
      eligible[t] = held[t] && ((held_bank[t] & blocked) == 8'd0);
    end
  end

  rse_round_robin #(
    .WIDTH (TILES_PER_BUS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .grant   (grant),
    .granted (granted)
  );

  // Load the bus register every cycle
  logic [7:0]  granted_bank;
  logic [7:0]  granted_address;
  logic [71:0] granted_force;

  always_comb begin
    granted_bank = '0;
    granted_address = '0;
    granted_force = '0;
    for (int t = 0; t < TILES_PER_BUS; t++) begin
      if (grant[t]) begin
        granted_bank = granted_bank | held_bank[t];
        granted_address = granted_address | held_address[t];
        granted_force = granted_force | held_force[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    bus_bank <= granted_bank;
    bus_address <= granted_address;
    bus_force <= granted_force;
  end

  assign busy = (|held) || bus_valid;

endmodule
