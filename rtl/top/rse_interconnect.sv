// Sequencer and tile networks

module rse_interconnect #(
  parameter int TILES = rse_pkg::TILES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run_start,
  input  logic [3:0]          run_nx,
  input  logic [3:0]          run_ny,
  input  logic [3:0]          run_nz,
  input  logic [767:0]        run_counts,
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
  output logic                seq_done,
  output logic                net_empty,
  output logic [31:0]         pair_count
);

  // Records from the sequencer
  logic [TILES-1:0]    request_valid;
  logic [TILES-1:0]    request_taken;
  logic [2*TILES-1:0]  request_kind;
  logic [4*TILES-1:0]  request_entry;
  logic [5*TILES-1:0]  request_pairs;
  logic [11*TILES-1:0] request_slot;
  logic [TILES-1:0]    flush_taken;
  logic                atom_empty;
  logic                return_empty;

  rse_sequencer #(
    .TILES (TILES)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_start     (run_start),
    .run_nx        (run_nx),
    .run_ny        (run_ny),
    .run_nz        (run_nz),
    .run_counts    (run_counts),
    .request_valid (request_valid),
    .request_taken (request_taken),
    .request_kind  (request_kind),
    .request_entry (request_entry),
    .request_pairs (request_pairs),
    .request_slot  (request_slot),
    .flush_taken   (flush_taken),
    .seq_done      (seq_done),
    .pair_count    (pair_count)
  );

  rse_atom_network #(
    .TILES (TILES)
  ) u_atom_network (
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
    .empty           (atom_empty)
  );

  rse_return_network #(
    .TILES (TILES)
  ) u_return_network (
    .clk              (clk),
    .rst_n            (rst_n),
    .tile_force_valid (tile_force_valid),
    .tile_force_ready (tile_force_ready),
    .tile_force_slot  (tile_force_slot),
    .tile_force_fx    (tile_force_fx),
    .tile_force_fy    (tile_force_fy),
    .tile_force_fz    (tile_force_fz),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_addr         (ret_addr),
    .ret_fx           (ret_fx),
    .ret_fy           (ret_fy),
    .ret_fz           (ret_fz),
    .empty            (return_empty)
  );

  assign net_empty = atom_empty && return_empty;

endmodule
