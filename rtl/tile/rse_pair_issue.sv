// Pair tile issue control

module rse_pair_issue #(
  parameter int RETURN_CAPACITY = 33
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Record at the head of the queue
  input  logic                   rec_valid,
  input  logic [1:0]             rec_kind,
  input  logic [3:0]             rec_entry,
  input  logic [4:0]             rec_pairs,
  input  logic [10:0]            rec_slot,
  input  logic [23:0]            rec_x,
  input  logic [23:0]            rec_y,
  input  logic [23:0]            rec_z,
  input  logic [15:0]            rec_q,
  output logic                   rec_pop,

  // Register file
  output logic                   write_b_enable,
  output logic [3:0]             read_a_entry,
  input  logic [23:0]            read_a_x,
  input  logic [23:0]            read_a_y,
  input  logic [23:0]            read_a_z,
  input  logic [15:0]            read_a_q,
  input  logic [10:0]            read_a_slot,
  output logic [3:0]             read_c_entry,
  input  logic                   read_c_valid,
  output logic                   drain_fire,

  // Return credits
  input  logic [1:0]             credit_release,
  input  logic                   return_pop,
  input  logic                   pairs_in_flight,

  // Pair into the pipeline
  output logic                   pair_valid,
  output logic [23:0]            pair_home_x,
  output logic [23:0]            pair_home_y,
  output logic [23:0]            pair_home_z,
  output logic [15:0]            pair_home_q,
  output logic [23:0]            pair_nbr_x,
  output logic [23:0]            pair_nbr_y,
  output logic [23:0]            pair_nbr_z,
  output logic [15:0]            pair_nbr_q,
  output logic [3:0]             pair_entry,
  output logic [10:0]            pair_home_slot,
  output logic [10:0]            pair_nbr_slot,
  output logic                   pair_fresh,
  output logic                   pair_last,

  output logic                   issue,
  output logic                   busy
);

  localparam int COUNT_WIDTH = $clog2(RETURN_CAPACITY + 1);

  logic                   head_home;
  logic                   head_neighbor;
  logic                   head_flush;
  logic                   head_unused;
  logic                   home_fire;
  logic                   home_blocked;
  logic                   neighbor_fire;
  logic                   flush_ready;
  logic                   flush_done;
  logic                   drain_step;
  logic [3:0]             drain_index;
  logic [4:0]             nbr_pairs;
  logic [4:0]             nbr_index;
  logic                   pairs_left;
  logic                   last;
  logic                   fresh_hit;
  logic [15:0]            fresh;
  logic [1:0]             credit_need;
  logic                   credit_ok;
  logic [COUNT_WIDTH-1:0] credits;
  logic [COUNT_WIDTH-1:0] credit_add;
  logic [COUNT_WIDTH-1:0] credits_held;
  logic                   room_one;
  logic                   room_two;

  // Decode the head record
  assign head_home = rec_valid && rec_kind == rse_pkg::KIND_HOME;
  assign head_neighbor = rec_valid && rec_kind == rse_pkg::KIND_NEIGHBOR;
  assign head_flush = rec_valid && rec_kind == rse_pkg::KIND_FLUSH;
  assign head_unused = rec_valid && rec_kind == 2'd3;

  // Issue one pair every other cycle while the credits cover its returns
  assign fresh_hit = fresh[nbr_index[3:0]];
  assign credit_need = {1'b0, fresh_hit} + {1'b0, last};
  assign room_one = credits <= COUNT_WIDTH'(RETURN_CAPACITY - 1);
  assign room_two = credits <= COUNT_WIDTH'(RETURN_CAPACITY - 2);
  assign credit_ok = credit_need == 2'd2 ? room_two : credit_need == 2'd1 ? room_one : 1'b1;
  assign issue = pairs_left && !pair_valid && credit_ok;
  assign read_a_entry = nbr_index[3:0];

  // Write a home atom once no pair still to issue reads its entry
  assign home_blocked = pairs_left
                     && {1'b0, rec_entry} >= nbr_index
                     && {1'b0, rec_entry} < nbr_pairs
                     && !(issue && rec_entry == nbr_index[3:0]);
  assign home_fire = head_home && !home_blocked;
  assign write_b_enable = home_fire;

  // Load the next neighbor in the cycle after the last pair issued
  assign neighbor_fire = head_neighbor && !pairs_left;

  // Drain every entry once the earlier pairs have updated
  assign flush_ready = head_flush && !pairs_left && !pair_valid && !pairs_in_flight;
  assign drain_step = flush_ready && (!read_c_valid || room_one);
  assign drain_fire = flush_ready && read_c_valid && room_one;
  assign flush_done = drain_step && drain_index == 4'd15;
  assign read_c_entry = drain_index;

  assign rec_pop = home_fire || neighbor_fire || flush_done || head_unused;

  // Credits for returns promised by pairs in flight and by drains, or held in the FIFO
  assign credit_add = issue ? COUNT_WIDTH'(credit_need) : COUNT_WIDTH'(drain_fire);
  assign credits_held = credits + credit_add - COUNT_WIDTH'(credit_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= return_pop ? credits_held - COUNT_WIDTH'(1) : credits_held;
    end
  end

  // Neighbor register, with the last-pair flags ready before they are needed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_pairs <= 5'd0;
      nbr_index <= 5'd0;
      pairs_left <= 1'b0;
      last <= 1'b0;
    end else if (neighbor_fire) begin
      nbr_pairs <= rec_pairs;
      nbr_index <= 5'd0;
      pairs_left <= rec_pairs != 5'd0;
      last <= rec_pairs == 5'd1;
    end else if (issue) begin
      nbr_index <= nbr_index + 5'd1;
      pairs_left <= !last;
      last <= nbr_index + 5'd2 == nbr_pairs;
    end
  end

  always_ff @(posedge clk) begin
    if (neighbor_fire) begin
      pair_nbr_x <= rec_x;
      pair_nbr_y <= rec_y;
      pair_nbr_z <= rec_z;
      pair_nbr_q <= rec_q;
      pair_nbr_slot <= rec_slot;
    end
  end

  // Entries whose next pair may emit an older owner's force
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (home_fire && rec_entry == 4'(entry)) begin
          fresh[entry] <= 1'b1;
        end else if (issue && nbr_index[3:0] == 4'(entry)) begin
          fresh[entry] <= 1'b0;
        end
      end
    end
  end

  // Drain position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_index <= 4'd0;
    end else if (drain_step) begin
      drain_index <= drain_index + 4'd1;
    end
  end

  // Register Read A, so the entry mux and the first multiplier sit in different cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    pair_home_x <= read_a_x;
    pair_home_y <= read_a_y;
    pair_home_z <= read_a_z;
    pair_home_q <= read_a_q;
    pair_home_slot <= read_a_slot;
    pair_entry <= nbr_index[3:0];
    pair_fresh <= fresh_hit;
    pair_last <= last;
  end

  assign busy = rec_valid || pairs_left || pair_valid;

  // Record checks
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) head_neighbor |-> rec_pairs <= 5'd16);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !head_unused);

  // Credit and flag checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    COUNT_WIDTH'(credit_release) + COUNT_WIDTH'(return_pop) <= credits);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pairs_left == (nbr_index != nbr_pairs));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) last == (nbr_index + 5'd1 == nbr_pairs));

endmodule
