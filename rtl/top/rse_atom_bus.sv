// Shared atom bus for one half of the array

module rse_atom_bus #(
  parameter int TILES_PER_BUS = 6,
  parameter int QUEUE_DEPTH = 4,
  localparam int TILE_W = $clog2(TILES_PER_BUS),
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [TILES_PER_BUS-1:0]     request_valid,
  output logic [TILES_PER_BUS-1:0]     request_taken,
  input  logic [2*TILES_PER_BUS-1:0]   request_kind,
  input  logic [4*TILES_PER_BUS-1:0]   request_entry,
  input  logic [5*TILES_PER_BUS-1:0]   request_pairs,
  input  logic [11*TILES_PER_BUS-1:0]  request_slot,
  input  logic [TILES_PER_BUS-1:0]     record_taken,
  input  logic                         hold,
  output logic                         issue_read,
  output logic [2:0]                   issue_bank,
  output logic [7:0]                   issue_address,
  input  logic [1023:0]                atom_rd_data,
  output logic                         bus_valid,
  output logic [TILE_W-1:0]            bus_tile,
  output logic [1:0]                   bus_kind,
  output logic [3:0]                   bus_entry,
  output logic [4:0]                   bus_pairs,
  output logic [10:0]                  bus_slot,
  output logic [87:0]                  bus_atom,
  output logic                         busy
);

  import rse_pkg::*;

  // Count the free queue entries of each tile
  logic [CREDIT_W-1:0]      credit [TILES_PER_BUS];
  logic [TILES_PER_BUS-1:0] taken;
  logic [TILES_PER_BUS-1:0] eligible;
  logic [TILES_PER_BUS-1:0] grant;
  logic [TILE_W-1:0]        grant_index;
  logic                     granted;
  logic                     pick_enable;
  logic                     issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= record_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES_PER_BUS; t++) begin
      if (!rst_n) begin
        credit[t] <= CREDIT_W'(QUEUE_DEPTH);
      end else begin
        credit[t] <= credit[t] - CREDIT_W'(grant[t]) + CREDIT_W'(taken[t]);
      end
    end
  end

  // Pick one tile a cycle. A tile just taken sits out one cycle while its walker steps.
  assign pick_enable = !issue_valid || !hold;

  always_comb begin
    for (int t = 0; t < TILES_PER_BUS; t++) begin
      eligible[t] = pick_enable && request_valid[t] && !request_taken[t] && (credit[t] != '0);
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

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < TILES_PER_BUS; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | TILE_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_taken <= '0;
    end else begin
      request_taken <= grant;
    end
  end

  // Issue stage, held on a bank conflict
  logic [TILE_W-1:0] issue_tile;
  logic [1:0]        issue_kind;
  logic [3:0]        issue_entry;
  logic [4:0]        issue_pairs;
  logic [10:0]       issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (pick_enable) begin
      issue_valid <= granted;
    end
  end

  // Select the granted record
  logic [1:0]  granted_kind;
  logic [3:0]  granted_entry;
  logic [4:0]  granted_pairs;
  logic [10:0] granted_slot;

  always_comb begin
    granted_kind = '0;
    granted_entry = '0;
    granted_pairs = '0;
    granted_slot = '0;
    for (int t = 0; t < TILES_PER_BUS; t++) begin
      if (grant[t]) begin
        granted_kind = granted_kind | request_kind[2 * t +: 2];
        granted_entry = granted_entry | request_entry[4 * t +: 4];
        granted_pairs = granted_pairs | request_pairs[5 * t +: 5];
        granted_slot = granted_slot | request_slot[11 * t +: 11];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_enable && granted) begin
      issue_tile <= grant_index;
      issue_kind <= granted_kind;
      issue_entry <= granted_entry;
      issue_pairs <= granted_pairs;
      issue_slot <= granted_slot;
    end
  end

  assign issue_read = issue_valid && (issue_kind != KIND_FLUSH);
  assign issue_bank = issue_slot[2:0];
  assign issue_address = issue_slot[10:3];

  // Read stage, while the bank reads
  logic              read_valid;
  logic              read_bank_used;
  logic [TILE_W-1:0] read_tile;
  logic [1:0]        read_kind;
  logic [3:0]        read_entry;
  logic [4:0]        read_pairs;
  logic [10:0]       read_slot;
  logic              leaving;

  assign leaving = issue_valid && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank_used <= 1'b0;
    end else begin
      read_valid <= leaving;
      read_bank_used <= leaving && issue_read;
    end
  end

  // Load every cycle, because the stages below never stall
  always_ff @(posedge clk) begin
    read_tile <= issue_tile;
    read_kind <= issue_kind;
    read_entry <= issue_entry;
    read_pairs <= issue_pairs;
    read_slot <= issue_slot;
  end

  // Select the bank. A flush reads no bank and carries zeros.
  logic [87:0] selected_atom;

  always_comb begin
    selected_atom = '0;
    for (int b = 0; b < 8; b++) begin
      if (read_bank_used && (read_slot[2:0] == 3'(b))) begin
        selected_atom = selected_atom | atom_rd_data[128 * b +: 88];
      end
    end
  end

  // Drive the bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_tile <= read_tile;
    bus_kind <= read_kind;
    bus_entry <= read_entry;
    bus_pairs <= read_pairs;
    bus_slot <= read_slot;
    bus_atom <= selected_atom;
  end

  assign busy = issue_valid || read_valid || bus_valid;

endmodule
