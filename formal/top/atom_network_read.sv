// Bank reads that the atom network issues

module bank_read_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] issue_read,
  input logic [1:0] hold,
  input logic [5:0] issue_bank,
  input logic [7:0] atom_rd_en
);

  logic       checked = 1'b0;
  logic [7:0] asked;

  // Banks that a bus read outside reset in the previous cycle
  always_ff @(posedge clk) begin
    checked <= 1'b1;
    for (int b = 0; b < 8; b++) begin
      asked[b] <= rst_n && ((issue_read[0] && !hold[0] && issue_bank[2:0] == 3'(b))
                            || (issue_read[1] && !hold[1] && issue_bank[5:3] == 3'(b)));
    end
  end

  // Each such read drives its SRAM's read enable in the next cycle
  always_comb begin
    if (checked) begin
      for (int b = 0; b < 8; b++) begin
`ifdef WRONG_BANK
        assert (!asked[b] || atom_rd_en[b ^ 1]);
`else
        assert (!asked[b] || atom_rd_en[b]);
`endif
      end
    end
  end

endmodule

module atom_network_read (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [11:0]   request_valid,
  input  logic [23:0]   request_kind,
  input  logic [47:0]   request_entry,
  input  logic [59:0]   request_pairs,
  input  logic [131:0]  request_slot,
  input  logic [1023:0] atom_rd_data,
  input  logic [11:0]   tile_atom_ready
);

  logic [11:0]  request_taken;
  logic [7:0]   atom_rd_en;
  logic [63:0]  atom_rd_addr;
  logic [11:0]  tile_atom_valid;
  logic [23:0]  tile_atom_kind;
  logic [47:0]  tile_atom_entry;
  logic [59:0]  tile_atom_pairs;
  logic [131:0] tile_atom_slot;
  logic [287:0] tile_atom_x;
  logic [287:0] tile_atom_y;
  logic [287:0] tile_atom_z;
  logic [191:0] tile_atom_q;
  logic [11:0]  flush_taken;
  logic         empty;

  rse_atom_network u_network (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_valid   (request_valid),
    .request_taken   (request_taken),
    .request_kind    (request_kind),
    .request_entry   (request_entry),
    .request_pairs   (request_pairs),
    .request_slot    (request_slot),
    .atom_rd_en      (atom_rd_en),
    .atom_rd_addr    (atom_rd_addr),
    .atom_rd_data    (atom_rd_data),
    .tile_atom_valid (tile_atom_valid),
    .tile_atom_ready (tile_atom_ready),
    .tile_atom_kind  (tile_atom_kind),
    .tile_atom_entry (tile_atom_entry),
    .tile_atom_pairs (tile_atom_pairs),
    .tile_atom_slot  (tile_atom_slot),
    .tile_atom_x     (tile_atom_x),
    .tile_atom_y     (tile_atom_y),
    .tile_atom_z     (tile_atom_z),
    .tile_atom_q     (tile_atom_q),
    .flush_taken     (flush_taken),
    .empty           (empty)
  );

  bind rse_atom_network bank_read_check u_bank_read_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .issue_read (issue_read),
    .hold       (hold),
    .issue_bank (issue_bank),
    .atom_rd_en (atom_rd_en)
  );

endmodule
