// Pair tile home register file

module rse_home_rf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Read A
  input  logic [3:0]  read_a_entry,
  output logic [23:0] read_a_x,
  output logic [23:0] read_a_y,
  output logic [23:0] read_a_z,
  output logic [15:0] read_a_q,
  output logic [10:0] read_a_slot,

  // Read B
  input  logic [3:0]  read_b_entry,
  output logic        read_b_valid,
  output logic [10:0] read_b_owner,
  output logic [23:0] read_b_fx,
  output logic [23:0] read_b_fy,
  output logic [23:0] read_b_fz,

  // Read C
  input  logic [3:0]  read_c_entry,
  input  logic        read_c_clear,
  output logic        read_c_valid,
  output logic [10:0] read_c_owner,
  output logic [23:0] read_c_fx,
  output logic [23:0] read_c_fy,
  output logic [23:0] read_c_fz,

  // Write A
  input  logic        write_a_enable,
  input  logic [3:0]  write_a_entry,
  input  logic [10:0] write_a_owner,
  input  logic [23:0] write_a_fx,
  input  logic [23:0] write_a_fy,
  input  logic [23:0] write_a_fz,

  // Write B
  input  logic        write_b_enable,
  input  logic [3:0]  write_b_entry,
  input  logic [23:0] write_b_x,
  input  logic [23:0] write_b_y,
  input  logic [23:0] write_b_z,
  input  logic [15:0] write_b_q,
  input  logic [10:0] write_b_slot,

  output logic        any_valid
);

  localparam int ENTRIES = 16;

  logic [23:0] atom_x [ENTRIES];
  logic [23:0] atom_y [ENTRIES];
  logic [23:0] atom_z [ENTRIES];
  logic [15:0] atom_q [ENTRIES];
  logic [10:0] atom_slot [ENTRIES];
  logic [10:0] owner [ENTRIES];
  logic [23:0] partial_x [ENTRIES];
  logic [23:0] partial_y [ENTRIES];
  logic [23:0] partial_z [ENTRIES];
  logic [ENTRIES-1:0] valid;

  // Entry storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        atom_clk;
    logic        force_clk;
    logic [23:0] x_q;
    logic [23:0] y_q;
    logic [23:0] z_q;
    logic [15:0] q_q;
    logic [10:0] slot_q;
    logic [10:0] owner_q;
    logic [23:0] fx_q;
    logic [23:0] fy_q;
    logic [23:0] fz_q;

    // Gate the atom fields, written once per home atom
    rse_clock_gate u_atom_gate (
      .clk         (clk),
      .enable      (write_b_enable && write_b_entry == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (atom_clk)
    );

    always_ff @(posedge atom_clk) begin
      x_q <= write_b_x;
      y_q <= write_b_y;
      z_q <= write_b_z;
      q_q <= write_b_q;
      slot_q <= write_b_slot;
    end

    // Gate the owner and partial force, written once per pair of this entry
    rse_clock_gate u_force_gate (
      .clk         (clk),
      .enable      (write_a_enable && write_a_entry == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (force_clk)
    );

    always_ff @(posedge force_clk) begin
      owner_q <= write_a_owner;
      fx_q <= write_a_fx;
      fy_q <= write_a_fy;
      fz_q <= write_a_fz;
    end

    assign atom_x[entry] = x_q;
    assign atom_y[entry] = y_q;
    assign atom_z[entry] = z_q;
    assign atom_q[entry] = q_q;
    assign atom_slot[entry] = slot_q;
    assign owner[entry] = owner_q;
    assign partial_x[entry] = fx_q;
    assign partial_y[entry] = fy_q;
    assign partial_z[entry] = fz_q;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (write_a_enable && write_a_entry == 4'(entry)) begin
          valid[entry] <= 1'b1;
        end else if (read_c_clear && read_c_entry == 4'(entry)) begin
          valid[entry] <= 1'b0;
        end
      end
    end
  end

  assign any_valid = |valid;

  // Read A
  assign read_a_x = atom_x[read_a_entry];
  assign read_a_y = atom_y[read_a_entry];
  assign read_a_z = atom_z[read_a_entry];
  assign read_a_q = atom_q[read_a_entry];
  assign read_a_slot = atom_slot[read_a_entry];

  // Read B, registered, with the entry given a cycle before the update
  always_ff @(posedge clk) begin
    read_b_valid <= valid[read_b_entry];
    read_b_owner <= owner[read_b_entry];
    read_b_fx <= partial_x[read_b_entry];
    read_b_fy <= partial_y[read_b_entry];
    read_b_fz <= partial_z[read_b_entry];
  end

  // Read C
  assign read_c_valid = valid[read_c_entry];
  assign read_c_owner = owner[read_c_entry];
  assign read_c_fx = partial_x[read_c_entry];
  assign read_c_fy = partial_y[read_c_entry];
  assign read_c_fz = partial_z[read_c_entry];

  // One write of the force group per entry and cycle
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(write_a_enable && read_c_clear && write_a_entry == read_c_entry));

  // Registered Read B needs no forwarding, because Write A never comes in two cycles running
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    write_a_enable |-> !$past(write_a_enable) && $past(read_b_entry) == write_a_entry);

endmodule
