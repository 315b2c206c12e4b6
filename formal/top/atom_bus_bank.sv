// Bank 5 data that the atom bus does not read

module atom_bus_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   request_valid,
  input  logic [11:0]  request_kind,
  input  logic [23:0]  request_entry,
  input  logic [29:0]  request_pairs,
  input  logic [65:0]  request_slot,
  input  logic [5:0]   record_taken,
  input  logic         hold,
  input  logic [703:0] bank_atom,
  input  logic [87:0]  other_bank5
);

  localparam int BANK = 5;

  // Outputs of each copy in one word
  localparam int OUT_W = 6 + 1 + 3 + 8 + 1 + 3 + 2 + 4 + 5 + 11 + 88 + 1;

  logic [OUT_W-1:0] real_out;
  logic [OUT_W-1:0] other_out;
  logic             issue_read;
  logic [2:0]       issue_bank;
  logic [703:0]     other_atom;

  // The second copy sees other words from bank 5 except where the assumption
  // below ties them
  always_comb begin
    other_atom = bank_atom;
    other_atom[88 * BANK +: 88] = other_bank5;
  end

  rse_atom_bus #(
    .TILES_PER_BUS (6),
    .QUEUE_DEPTH   (2)
  ) u_real (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (request_valid),
    .request_taken (real_out[0 +: 6]),
    .request_kind  (request_kind),
    .request_entry (request_entry),
    .request_pairs (request_pairs),
    .request_slot  (request_slot),
    .record_taken  (record_taken),
    .hold          (hold),
    .issue_read    (real_out[6]),
    .issue_bank    (real_out[7 +: 3]),
    .issue_address (real_out[10 +: 8]),
    .bank_atom     (bank_atom),
    .bus_valid     (real_out[18]),
    .bus_tile      (real_out[19 +: 3]),
    .bus_kind      (real_out[22 +: 2]),
    .bus_entry     (real_out[24 +: 4]),
    .bus_pairs     (real_out[28 +: 5]),
    .bus_slot      (real_out[33 +: 11]),
    .bus_atom      (real_out[44 +: 88]),
    .busy          (real_out[132])
  );

`ifdef LEAKING_BUS
  rse_atom_bus_mutant #(
`else
  rse_atom_bus #(
`endif
    .TILES_PER_BUS (6),
    .QUEUE_DEPTH   (2)
  ) u_other (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (request_valid),
    .request_taken (other_out[0 +: 6]),
    .request_kind  (request_kind),
    .request_entry (request_entry),
    .request_pairs (request_pairs),
    .request_slot  (request_slot),
    .record_taken  (record_taken),
    .hold          (hold),
    .issue_read    (other_out[6]),
    .issue_bank    (other_out[7 +: 3]),
    .issue_address (other_out[10 +: 8]),
    .bank_atom     (other_atom),
    .bus_valid     (other_out[18]),
    .bus_tile      (other_out[19 +: 3]),
    .bus_kind      (other_out[22 +: 2]),
    .bus_entry     (other_out[24 +: 4]),
    .bus_pairs     (other_out[28 +: 5]),
    .bus_slot      (other_out[33 +: 11]),
    .bus_atom      (other_out[44 +: 88]),
    .busy          (other_out[132])
  );

  assign issue_read = real_out[6];
  assign issue_bank = real_out[7 +: 3];

  // Start from a reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // A read of bank 5 leaves the issue stage outside reset, the bank slice
  // registers it, the SRAM reads on the next edge and the slice registers the
  // word on the edge after. Only that word is the SRAM's own in both designs,
  // as the network proof shows for the read enable.
  logic [2:0] bank_read;

  always_ff @(posedge clk) begin
    bank_read <= {bank_read[1:0], rst_n && issue_read && !hold && issue_bank == 3'(BANK)};
  end

`ifndef NO_READ_TIE
  always_comb begin
    if (!first_cycle && bank_read[2]) begin
      assume (other_bank5 == bank_atom[88 * BANK +: 88]);
    end
  end
`endif

  // Every output in every cycle
  always_comb begin
    if (!first_cycle) begin
      assert (real_out == other_out);
    end
  end

endmodule
