// Pair tile force update

module rse_force_update (
  input  logic        clk,
  input  logic        rst_n,

  // Pair leaving the pipeline
  input  logic        update_valid,
  input  logic        update_last,
  input  logic [3:0]  update_entry,
  input  logic [10:0] update_home_slot,
  input  logic [10:0] update_nbr_slot,
  input  logic [1:0]  update_credits,
  input  logic [23:0] force_x,
  input  logic [23:0] force_y,
  input  logic [23:0] force_z,

  // Read B and Write A
  output logic [3:0]  read_b_entry,
  input  logic        read_b_valid,
  input  logic [10:0] read_b_owner,
  input  logic [23:0] read_b_fx,
  input  logic [23:0] read_b_fy,
  input  logic [23:0] read_b_fz,
  output logic        write_a_enable,
  output logic [3:0]  write_a_entry,
  output logic [10:0] write_a_owner,
  output logic [23:0] write_a_fx,
  output logic [23:0] write_a_fy,
  output logic [23:0] write_a_fz,

  // Drain through Read C
  input  logic        drain_fire,
  input  logic [10:0] read_c_owner,
  input  logic [23:0] read_c_fx,
  input  logic [23:0] read_c_fy,
  input  logic [23:0] read_c_fz,

  // One return a cycle to the FIFO
  output logic        return_valid,
  output logic [82:0] return_data,
  output logic [1:0]  credit_release,
  output logic        busy
);

  logic        same_owner;
  logic        emit;
  logic        first;
  logic [23:0] base_x;
  logic [23:0] base_y;
  logic [23:0] base_z;
  logic [23:0] sum_x;
  logic [23:0] sum_y;
  logic [23:0] sum_z;
  logic [23:0] acc_x;
  logic [23:0] acc_y;
  logic [23:0] acc_z;
  logic        home_pending;
  logic [82:0] home_return;
  logic        nbr_pending;
  logic [82:0] nbr_return;
  logic        home_sent;
  logic        nbr_sent;

  // Home partial force, read from the entry of the oldest pair in flight
  assign read_b_entry = update_entry;
  assign same_owner = read_b_valid && read_b_owner == update_home_slot;
  assign emit = update_valid && read_b_valid && !same_owner;

  assign write_a_enable = update_valid;
  assign write_a_entry = update_entry;
  assign write_a_owner = update_home_slot;
  assign write_a_fx = same_owner ? read_b_fx + force_x : force_x;
  assign write_a_fy = same_owner ? read_b_fy + force_y : force_y;
  assign write_a_fz = same_owner ? read_b_fz + force_z : force_z;

  // Neighbor accumulator, restarted by each neighbor's pair with entry 0
  assign first = update_entry == 4'd0;
  assign base_x = first ? 24'd0 : acc_x;
  assign base_y = first ? 24'd0 : acc_y;
  assign base_z = first ? 24'd0 : acc_z;
  assign sum_x = base_x - force_x;
  assign sum_y = base_y - force_y;
  assign sum_z = base_z - force_z;

  always_ff @(posedge clk) begin
    if (update_valid) begin
      acc_x <= sum_x;
      acc_y <= sum_y;
      acc_z <= sum_z;
    end
  end

  // Send the home return first. No pending return is overwritten, because
  // updates come at most every other cycle and drains only after the last update.
  assign home_sent = home_pending;
  assign nbr_sent = nbr_pending && !home_pending;
  assign return_valid = home_pending || nbr_pending;
  assign return_data = home_pending ? home_return : nbr_return;
  assign busy = return_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_pending <= 1'b0;
      nbr_pending <= 1'b0;
      credit_release <= 2'd0;
    end else begin
      home_pending <= emit || drain_fire || (home_pending && !home_sent);
      nbr_pending <= (update_valid && update_last) || (nbr_pending && !nbr_sent);
      credit_release <= update_valid ? update_credits - 2'(emit) - 2'(update_last) : 2'd0;
    end
  end

  // Home return, an emitted or a drained force
  always_ff @(posedge clk) begin
    if (drain_fire) begin
      home_return <= {read_c_owner, read_c_fx, read_c_fy, read_c_fz};
    end else if (emit) begin
      home_return <= {read_b_owner, read_b_fx, read_b_fy, read_b_fz};
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && update_last) begin
      nbr_return <= {update_nbr_slot, sum_x, sum_y, sum_z};
    end
  end

  // Every return has a credit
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
    update_valid |-> 2'(emit) + 2'(update_last) <= update_credits);

  // The drain waits for the last update
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(drain_fire && update_valid));

  // No pending return is overwritten
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) emit || drain_fire |-> !home_pending || home_sent);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) update_valid && update_last |-> !nbr_pending || nbr_sent);

endmodule
