// Atom network, banks to tiles

module rse_atom_network #(
  parameter int TILES = rse_pkg::TILES,
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [TILES-1:0]    request_valid,
  output logic [TILES-1:0]    request_taken,
  input  logic [2*TILES-1:0]  request_kind,
  input  logic [4*TILES-1:0]  request_entry,
  input  logic [5*TILES-1:0]  request_pairs,
  input  logic [11*TILES-1:0] request_slot,
  output logic [7:0]          atom_rd_en,
  output logic [63:0]         atom_rd_addr,
  input  logic [1023:0]       atom_rd_data,
  output logic [TILES-1:0]    tile_atom_valid,
  input  logic [TILES-1:0]    tile_atom_ready,
  output logic [2*TILES-1:0]  tile_atom_kind,
  output logic [4*TILES-1:0]  tile_atom_entry,
  output logic [5*TILES-1:0]  tile_atom_pairs,
  output logic [11*TILES-1:0] tile_atom_slot,
  output logic [24*TILES-1:0] tile_atom_x,
  output logic [24*TILES-1:0] tile_atom_y,
  output logic [24*TILES-1:0] tile_atom_z,
  output logic [16*TILES-1:0] tile_atom_q,
  output logic [TILES-1:0]    flush_taken,
  output logic                empty
);

  import rse_pkg::*;

  localparam int HALF = TILES / 2;
  localparam int COLUMNS = (HALF + 1) / 2;
  localparam int TILE_W = $clog2(HALF);
  localparam int RECORD_W = 2 + 4 + 5 + 11 + 88;

  // Two buses, west (tiles 0 to HALF-1) and east
  logic [1:0]            issue_read;
  logic [5:0]            issue_bank;
  logic [15:0]           issue_address;
  logic [1:0]            hold;
  logic [1:0]            bus_valid;
  logic [2*TILE_W-1:0]   bus_tile;
  logic [2*RECORD_W-1:0] bus_record;
  logic [1:0]            bus_busy;
  logic [TILES-1:0]      record_taken;
  logic [8*88-1:0]       bank_atom;

  for (genvar h = 0; h < 2; h++) begin : g_bus
    logic [1:0]  kind;
    logic [3:0]  entry;
    logic [4:0]  pairs;
    logic [10:0] slot;
    logic [87:0] atom;

    rse_atom_bus #(
      .TILES_PER_BUS (HALF),
      .QUEUE_DEPTH   (QUEUE_DEPTH)
    ) u_bus (
      .clk           (clk),
      .rst_n         (rst_n),
      .request_valid (request_valid[h * HALF +: HALF]),
      .request_taken (request_taken[h * HALF +: HALF]),
      .request_kind  (request_kind[2 * h * HALF +: 2 * HALF]),
      .request_entry (request_entry[4 * h * HALF +: 4 * HALF]),
      .request_pairs (request_pairs[5 * h * HALF +: 5 * HALF]),
      .request_slot  (request_slot[11 * h * HALF +: 11 * HALF]),
      .record_taken  (record_taken[h * HALF +: HALF]),
      .hold          (hold[h]),
      .issue_read    (issue_read[h]),
      .issue_bank    (issue_bank[3 * h +: 3]),
      .issue_address (issue_address[8 * h +: 8]),
      .bank_atom     (bank_atom),
      .bus_valid     (bus_valid[h]),
      .bus_tile      (bus_tile[TILE_W * h +: TILE_W]),
      .bus_kind      (kind),
      .bus_entry     (entry),
      .bus_pairs     (pairs),
      .bus_slot      (slot),
      .bus_atom      (atom),
      .busy          (bus_busy[h])
    );

    assign bus_record[RECORD_W * h +: RECORD_W] = {kind, entry, pairs, slot, atom};
  end

  // Hold one bus when both read one bank, alternating after each conflict
  logic conflict;
  logic east_first;

  assign conflict = issue_read[0] && issue_read[1] && (issue_bank[2:0] == issue_bank[5:3]);
  assign hold[0] = conflict && east_first;
  assign hold[1] = conflict && !east_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_first <= 1'b0;
    end else if (conflict) begin
      east_first <= !east_first;
    end
  end

  // Drive the bank reads
  logic [7:0]  west_read;
  logic [7:0]  east_read;
  logic [7:0]  read_enable;
  logic [63:0] read_address;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      west_read[b] = issue_read[0] && !hold[0] && (issue_bank[2:0] == 3'(b));
      east_read[b] = issue_read[1] && !hold[1] && (issue_bank[5:3] == 3'(b));
      read_enable[b] = west_read[b] || east_read[b];
      if (west_read[b]) begin
        read_address[8 * b +: 8] = issue_address[7:0];
      end else if (east_read[b]) begin
        read_address[8 * b +: 8] = issue_address[15:8];
      end else begin
        read_address[8 * b +: 8] = '0;
      end
    end
  end

  // Register the read request and the read data in each bank slice, so that
  // neither crosses the band and the SRAM row in one cycle
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        request_valid_q;
    logic [7:0]  request_address_q;
    logic [87:0] atom_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_valid_q <= 1'b0;
      end else begin
        request_valid_q <= read_enable[b];
      end
    end

    always_ff @(posedge clk) begin
      request_address_q <= read_address[8 * b +: 8];
      atom_q <= atom_rd_data[128 * b +: 88];
    end

    assign atom_rd_en[b] = request_valid_q;
    assign atom_rd_addr[8 * b +: 8] = request_address_q;
    assign bank_atom[88 * b +: 88] = atom_q;
  end

  // Register each bus where it turns up to a tile column
  logic [2*COLUMNS-1:0]          column_valid;
  logic [2*COLUMNS-1:0]          column_row;
  logic [2*COLUMNS*RECORD_W-1:0] column_record;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < COLUMNS; k++) begin : g_column
      logic                valid;
      logic                row;
      logic [RECORD_W-1:0] record;
      logic                match;

      assign match = bus_valid[h] && ((bus_tile[TILE_W * h +: TILE_W] >> 1) == TILE_W'(k));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= match;
        end
      end

      always_ff @(posedge clk) begin
        row <= bus_tile[TILE_W * h];
        record <= bus_record[RECORD_W * h +: RECORD_W];
      end

      assign column_valid[h * COLUMNS + k] = valid;
      assign column_row[h * COLUMNS + k] = row;
      assign column_record[RECORD_W * (h * COLUMNS + k) +: RECORD_W] = record;
    end
  end

  // Queue the records in front of each tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int COLUMN = (t / HALF) * COLUMNS + (t % HALF) / 2;
    localparam int ROW = (t % HALF) % 2;

    logic                push;
    logic                pop;
    logic [RECORD_W-1:0] head;
    logic                taken_flush;

    assign push = column_valid[COLUMN] && (column_row[COLUMN] == 1'(ROW));
    assign pop = tile_atom_valid[t] && tile_atom_ready[t];

    rse_fifo #(
      .WIDTH (RECORD_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push),
      .push_data  (column_record[RECORD_W * COLUMN +: RECORD_W]),
      .pop        (pop),
      .out_valid  (tile_atom_valid[t]),
      .out_data   (head)
    );

    assign {tile_atom_kind[2 * t +: 2], tile_atom_entry[4 * t +: 4], tile_atom_pairs[5 * t +: 5],
            tile_atom_slot[11 * t +: 11], tile_atom_q[16 * t +: 16], tile_atom_z[24 * t +: 24],
            tile_atom_y[24 * t +: 24], tile_atom_x[24 * t +: 24]} = head;
    assign taken_flush = pop && (head[RECORD_W-1 -: 2] == KIND_FLUSH);

    // Register the pops beside the queue, which can lie far from the bus
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_taken[t] <= 1'b0;
        flush_taken[t] <= 1'b0;
      end else begin
        record_taken[t] <= pop;
        flush_taken[t] <= taken_flush;
      end
    end
  end

  // Flag empty when no stage, column or queue holds a record
  assign empty = !(|bus_busy) && !(|column_valid) && !(|tile_atom_valid);

endmodule
