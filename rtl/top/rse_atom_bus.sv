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
  input  logic [8*88-1:0]              bank_atom,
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

  // Count the free queue entries of each tile. record_taken comes registered
  // from beside the tile queues.
  logic [CREDIT_W-1:0]      credit [TILES_PER_BUS];
  logic [TILES_PER_BUS-1:0] eligible;
  logic [TILES_PER_BUS-1:0] grant;
  logic [TILE_W-1:0]        grant_index;
  logic                     granted;
  logic                     pick_enable;
  logic                     issue_valid;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES_PER_BUS; t++) begin
      if (!rst_n) begin
        credit[t] <= CREDIT_W'(QUEUE_DEPTH);
      end else begin
        credit[t] <= credit[t] - CREDIT_W'(grant[t]) + CREDIT_W'(record_taken[t]);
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

  // Carry the record beside the bank access: the request register in the
  // bank slice, the SRAM read, and the read data register in the slice
  localparam int TAG_W = TILE_W + 2 + 4 + 5 + 11;
  localparam int ACCESS_STAGES = 3;

  logic [ACCESS_STAGES-1:0] access_valid;
  logic [ACCESS_STAGES-1:0] access_bank_used;
  logic [TAG_W-1:0]         access_tag [ACCESS_STAGES];
  logic                     leaving;

  assign leaving = issue_valid && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= '0;
      access_bank_used <= '0;
    end else begin
      access_valid <= {access_valid[ACCESS_STAGES-2:0], leaving};
      access_bank_used <= {access_bank_used[ACCESS_STAGES-2:0], leaving && issue_read};
    end
  end

  // Load every cycle, because the stages below never stall
  always_ff @(posedge clk) begin
    access_tag[0] <= {issue_tile, issue_kind, issue_entry, issue_pairs, issue_slot};
    for (int s = 1; s < ACCESS_STAGES; s++) begin
      access_tag[s] <= access_tag[s-1];
    end
  end

  logic              data_valid;
  logic              data_bank_used;
  logic [TILE_W-1:0] data_tile;
  logic [1:0]        data_kind;
  logic [3:0]        data_entry;
  logic [4:0]        data_pairs;
  logic [10:0]       data_slot;

  assign data_valid = access_valid[ACCESS_STAGES-1];
  assign data_bank_used = access_bank_used[ACCESS_STAGES-1];
  assign {data_tile, data_kind, data_entry, data_pairs, data_slot} = access_tag[ACCESS_STAGES-1];

  // Select the bank. A flush reads no bank and carries zeros.
  logic [87:0] selected_atom;

  always_comb begin
    selected_atom = '0;
    for (int b = 0; b < 8; b++) begin
      if (data_bank_used && (data_slot[2:0] == 3'(b))) begin
        selected_atom = selected_atom | bank_atom[88 * b +: 88];
      end
    end
  end

  // Drive the bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_tile <= data_tile;
    bus_kind <= data_kind;
    bus_entry <= data_entry;
    bus_pairs <= data_pairs;
    bus_slot <= data_slot;
    bus_atom <= selected_atom;
  end

  assign busy = issue_valid || (|access_valid) || bus_valid;

endmodule
