// Pair valid reset miter

module pair_valid_miter #(
  parameter int MIN_RESET = 16
) (
  input logic        clk,
  input logic        rst_n,
  input logic        rec_valid,
  input logic [1:0]  rec_kind,
  input logic [3:0]  rec_entry,
  input logic [4:0]  rec_pairs,
  input logic [10:0] rec_slot,
  input logic [23:0] rec_x,
  input logic [23:0] rec_y,
  input logic [23:0] rec_z,
  input logic [15:0] rec_q,
  input logic [23:0] read_a_x,
  input logic [23:0] read_a_y,
  input logic [23:0] read_a_z,
  input logic [15:0] read_a_q,
  input logic [10:0] read_a_slot,
  input logic        read_c_valid,
  input logic [1:0]  credit_release,
  input logic        return_pop,
  input logic        pairs_in_flight
);

  localparam int OUT_WIDTH = 218;

  logic [OUT_WIDTH-1:0] real_out;
  logic [OUT_WIDTH-1:0] mutant_out;

  // Real and mutated copies on the same inputs
  rse_pair_issue u_real (
    .clk (clk), .rst_n (rst_n),
    .rec_valid (rec_valid), .rec_kind (rec_kind), .rec_entry (rec_entry), .rec_pairs (rec_pairs),
    .rec_slot (rec_slot), .rec_x (rec_x), .rec_y (rec_y), .rec_z (rec_z), .rec_q (rec_q),
    .rec_pop (real_out[0]), .write_b_enable (real_out[1]),
    .read_a_entry (real_out[5:2]), .read_a_x (read_a_x), .read_a_y (read_a_y), .read_a_z (read_a_z),
    .read_a_q (read_a_q), .read_a_slot (read_a_slot),
    .read_c_entry (real_out[9:6]), .read_c_valid (read_c_valid), .drain_fire (real_out[10]),
    .credit_release (credit_release), .return_pop (return_pop), .pairs_in_flight (pairs_in_flight),
    .pair_valid (real_out[11]),
    .pair_home_x (real_out[35:12]), .pair_home_y (real_out[59:36]), .pair_home_z (real_out[83:60]),
    .pair_home_q (real_out[99:84]),
    .pair_nbr_x (real_out[123:100]), .pair_nbr_y (real_out[147:124]), .pair_nbr_z (real_out[171:148]),
    .pair_nbr_q (real_out[187:172]),
    .pair_entry (real_out[191:188]), .pair_home_slot (real_out[202:192]), .pair_nbr_slot (real_out[213:203]),
    .pair_fresh (real_out[214]), .pair_last (real_out[215]), .issue (real_out[216]), .busy (real_out[217])
  );

  rse_pair_issue_mutant u_mutant (
    .clk (clk), .rst_n (rst_n),
    .rec_valid (rec_valid), .rec_kind (rec_kind), .rec_entry (rec_entry), .rec_pairs (rec_pairs),
    .rec_slot (rec_slot), .rec_x (rec_x), .rec_y (rec_y), .rec_z (rec_z), .rec_q (rec_q),
    .rec_pop (mutant_out[0]), .write_b_enable (mutant_out[1]),
    .read_a_entry (mutant_out[5:2]), .read_a_x (read_a_x), .read_a_y (read_a_y), .read_a_z (read_a_z),
    .read_a_q (read_a_q), .read_a_slot (read_a_slot),
    .read_c_entry (mutant_out[9:6]), .read_c_valid (read_c_valid), .drain_fire (mutant_out[10]),
    .credit_release (credit_release), .return_pop (return_pop), .pairs_in_flight (pairs_in_flight),
    .pair_valid (mutant_out[11]),
    .pair_home_x (mutant_out[35:12]), .pair_home_y (mutant_out[59:36]), .pair_home_z (mutant_out[83:60]),
    .pair_home_q (mutant_out[99:84]),
    .pair_nbr_x (mutant_out[123:100]), .pair_nbr_y (mutant_out[147:124]), .pair_nbr_z (mutant_out[171:148]),
    .pair_nbr_q (mutant_out[187:172]),
    .pair_entry (mutant_out[191:188]), .pair_home_slot (mutant_out[202:192]), .pair_nbr_slot (mutant_out[213:203]),
    .pair_fresh (mutant_out[214]), .pair_last (mutant_out[215]), .issue (mutant_out[216]), .busy (mutant_out[217])
  );

  // Start both copies from one power-up state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_real.credits == u_mutant.credits);
      assume (u_real.nbr_pairs == u_mutant.nbr_pairs);
      assume (u_real.nbr_index == u_mutant.nbr_index);
      assume (u_real.pairs_left == u_mutant.pairs_left);
      assume (u_real.last == u_mutant.last);
      assume (u_real.fresh == u_mutant.fresh);
      assume (u_real.drain_index == u_mutant.drain_index);
      assume (u_real.pair_valid == u_mutant.pair_valid);
      assume (u_real.pair_nbr_x == u_mutant.pair_nbr_x);
      assume (u_real.pair_nbr_y == u_mutant.pair_nbr_y);
      assume (u_real.pair_nbr_z == u_mutant.pair_nbr_z);
      assume (u_real.pair_nbr_q == u_mutant.pair_nbr_q);
      assume (u_real.pair_nbr_slot == u_mutant.pair_nbr_slot);
      assume (u_real.pair_home_x == u_mutant.pair_home_x);
      assume (u_real.pair_home_y == u_mutant.pair_home_y);
      assume (u_real.pair_home_z == u_mutant.pair_home_z);
      assume (u_real.pair_home_q == u_mutant.pair_home_q);
      assume (u_real.pair_home_slot == u_mutant.pair_home_slot);
      assume (u_real.pair_entry == u_mutant.pair_entry);
      assume (u_real.pair_fresh == u_mutant.pair_fresh);
      assume (u_real.pair_last == u_mutant.pair_last);
    end
  end

  // Hold every reset, the first included, for MIN_RESET cycles
  logic [4:0] low_cycles = '0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 5'd31) begin
      low_cycles <= low_cycles + 5'd1;
    end
    if (!rst_n && low_cycles >= 5'(MIN_RESET - 1)) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (rst_n && low_cycles != '0) begin
      assume (low_cycles >= 5'(MIN_RESET));
    end
  end

  // Keep the reset at the last two edges
  logic reset_edge_1 = 1'b1;
  logic reset_edge_2 = 1'b1;

  always_ff @(posedge clk) begin
    reset_edge_1 <= rst_n;
    reset_edge_2 <= reset_edge_1;
  end

  // Compare every output, except in the cycle after the first reset edge of
  // each pulse. The reach runs instead negate an issued pair, or a mutant
  // pair_valid in that cycle, to show that each occurs.
  always_comb begin
`ifdef REACH_ISSUE
    assert (!(started && rst_n && u_real.pair_valid));
`elsif REACH_WINDOW
    assert (!(started && !reset_edge_1 && reset_edge_2 && u_mutant.pair_valid));
`else
    if (!(!reset_edge_1 && reset_edge_2)) begin
      assert (real_out == mutant_out);
    end
`endif
  end

endmodule
