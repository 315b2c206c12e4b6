// Return network, tiles to force banks

module rse_return_network #(
  parameter int TILES = rse_pkg::TILES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [TILES-1:0]    tile_force_valid,
  output logic [TILES-1:0]    tile_force_ready,
  input  logic [11*TILES-1:0] tile_force_slot,
  input  logic [24*TILES-1:0] tile_force_fx,
  input  logic [24*TILES-1:0] tile_force_fy,
  input  logic [24*TILES-1:0] tile_force_fz,
  output logic [7:0]          ret_valid,
  input  logic [7:0]          ret_ready,
  output logic [63:0]         ret_addr,
  output logic [191:0]        ret_fx,
  output logic [191:0]        ret_fy,
  output logic [191:0]        ret_fz,
  output logic                empty
);

  localparam int HALF = TILES / 2;

  // Two buses, west (tiles 0 to HALF-1) and east
  logic [1:0]   bus_valid;
  logic [15:0]  bus_bank;
  logic [15:0]  bus_address;
  logic [143:0] bus_force;
  logic [1:0]   bus_busy;
  logic [7:0]   west_full;
  logic [7:0]   east_full;

  for (genvar h = 0; h < 2; h++) begin : g_bus
    rse_return_bus #(
      .TILES_PER_BUS (HALF)
    ) u_bus (
      .clk         (clk),
      .rst_n       (rst_n),
      .force_valid (tile_force_valid[h * HALF +: HALF]),
      .force_ready (tile_force_ready[h * HALF +: HALF]),
      .force_slot  (tile_force_slot[11 * h * HALF +: 11 * HALF]),
      .force_fx    (tile_force_fx[24 * h * HALF +: 24 * HALF]),
      .force_fy    (tile_force_fy[24 * h * HALF +: 24 * HALF]),
      .force_fz    (tile_force_fz[24 * h * HALF +: 24 * HALF]),
      .bank_full   ((h == 0) ? west_full : east_full),
      .bus_valid   (bus_valid[h]),
      .bus_bank    (bus_bank[8 * h +: 8]),
      .bus_address (bus_address[8 * h +: 8]),
      .bus_force   (bus_force[72 * h +: 72]),
      .busy        (bus_busy[h])
    );
  end

  // Queue the returns in front of each bank (slot mod 8)
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [71:0] force_out;

    rse_bank_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .west_valid   (bus_valid[0] && bus_bank[b]),
      .west_address (bus_address[7:0]),
      .west_force   (bus_force[71:0]),
      .east_valid   (bus_valid[1] && bus_bank[8 + b]),
      .east_address (bus_address[15:8]),
      .east_force   (bus_force[143:72]),
      .ret_valid    (ret_valid[b]),
      .ret_ready    (ret_ready[b]),
      .ret_addr     (ret_addr[8 * b +: 8]),
      .ret_force    (force_out),
      .west_full    (west_full[b]),
      .east_full    (east_full[b])
    );

    assign ret_fx[24 * b +: 24] = force_out[23:0];
    assign ret_fy[24 * b +: 24] = force_out[47:24];
    assign ret_fz[24 * b +: 24] = force_out[71:48];
  end

  // Flag empty when no tile register, bus or bank queue holds a return
  assign empty = !(|bus_busy) && !(|west_full) && !(|east_full);

endmodule
