// Pair tile

module rse_tile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        cfg_capture,
  input  logic [31:0] cfg_cutoff_sq,
  input  logic [15:0] cfg_alpha,
  input  logic [15:0] cfg_ewald_k,

  input  logic        atom_valid,
  output logic        atom_ready,
  input  logic [1:0]  atom_kind,
  input  logic [3:0]  atom_entry,
  input  logic [4:0]  atom_pairs,
  input  logic [10:0] atom_slot,
  input  logic [23:0] atom_x,
  input  logic [23:0] atom_y,
  input  logic [23:0] atom_z,
  input  logic [15:0] atom_q,

  output logic        force_valid,
  input  logic        force_ready,
  output logic [10:0] force_slot,
  output logic [23:0] force_fx,
  output logic [23:0] force_fy,
  output logic [23:0] force_fz,

  output logic        idle
);

  localparam int LATENCY = rse_pkg::PAIR_PIPE_LATENCY;
  localparam int ISSUE_TO_UPDATE = LATENCY + 1;
  localparam int PAIR_DEPTH = (LATENCY + 1) / 2;
  localparam int RETURN_DEPTH = 32;
  localparam int RETURN_CAPACITY = RETURN_DEPTH + 1;
  localparam int RECORD_WIDTH = 2 + 4 + 5 + 11 + 3 * 24 + 16;
  localparam int PAIR_INFO_WIDTH = 4 + 11 + 11 + 1;
  localparam int RETURN_WIDTH = 11 + 3 * 24;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Register the reset at the boundary, so its tree inside the tile has a whole cycle
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Configuration, copied at run start
  logic [31:0] cutoff_sq;
  logic [15:0] alpha;
  logic [15:0] ewald_k;

  always_ff @(posedge clk) begin
    if (cfg_capture) begin
      cutoff_sq <= cfg_cutoff_sq;
      alpha <= cfg_alpha;
      ewald_k <= cfg_ewald_k;
    end
  end

  // Record queue
  logic                    rec_valid;
  logic                    rec_pop;
  logic [RECORD_WIDTH-1:0] rec_data;
  logic [1:0]              rec_kind;
  logic [3:0]              rec_entry;
  logic [4:0]              rec_pairs;
  logic [10:0]             rec_slot;
  logic [23:0]             rec_x;
  logic [23:0]             rec_y;
  logic [23:0]             rec_z;
  logic [15:0]             rec_q;

  rse_record_queue #(
    .WIDTH (RECORD_WIDTH)
  ) u_record_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (atom_valid),
    .in_ready  (atom_ready),
    .in_data   ({atom_kind, atom_entry, atom_pairs, atom_slot, atom_x, atom_y, atom_z, atom_q}),
    .out_valid (rec_valid),
    .out_pop   (rec_pop),
    .out_data  (rec_data)
  );

  assign {rec_kind, rec_entry, rec_pairs, rec_slot, rec_x, rec_y, rec_z, rec_q} = rec_data;

  // Register file
  logic [3:0]  read_a_entry;
  logic [23:0] read_a_x;
  logic [23:0] read_a_y;
  logic [23:0] read_a_z;
  logic [15:0] read_a_q;
  logic [10:0] read_a_slot;
  logic [3:0]  read_b_entry;
  logic        read_b_valid;
  logic [10:0] read_b_owner;
  logic [23:0] read_b_fx;
  logic [23:0] read_b_fy;
  logic [23:0] read_b_fz;
  logic [3:0]  read_c_entry;
  logic        read_c_valid;
  logic [10:0] read_c_owner;
  logic [23:0] read_c_fx;
  logic [23:0] read_c_fy;
  logic [23:0] read_c_fz;
  logic        write_a_enable;
  logic [3:0]  write_a_entry;
  logic [10:0] write_a_owner;
  logic [23:0] write_a_fx;
  logic [23:0] write_a_fy;
  logic [23:0] write_a_fz;
  logic        write_b_enable;
  logic        drain_fire;
  logic        any_valid;

  rse_home_rf u_home_rf (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .read_a_entry   (read_a_entry),
    .read_a_x       (read_a_x),
    .read_a_y       (read_a_y),
    .read_a_z       (read_a_z),
    .read_a_q       (read_a_q),
    .read_a_slot    (read_a_slot),
    .read_b_entry   (read_b_entry),
    .read_b_valid   (read_b_valid),
    .read_b_owner   (read_b_owner),
    .read_b_fx      (read_b_fx),
    .read_b_fy      (read_b_fy),
    .read_b_fz      (read_b_fz),
    .read_c_entry   (read_c_entry),
    .read_c_clear   (drain_fire),
    .read_c_valid   (read_c_valid),
    .read_c_owner   (read_c_owner),
    .read_c_fx      (read_c_fx),
    .read_c_fy      (read_c_fy),
    .read_c_fz      (read_c_fz),
    .write_a_enable (write_a_enable),
    .write_a_entry  (write_a_entry),
    .write_a_owner  (write_a_owner),
    .write_a_fx     (write_a_fx),
    .write_a_fy     (write_a_fy),
    .write_a_fz     (write_a_fz),
    .write_b_enable (write_b_enable),
    .write_b_entry  (rec_entry),
    .write_b_x      (rec_x),
    .write_b_y      (rec_y),
    .write_b_z      (rec_z),
    .write_b_q      (rec_q),
    .write_b_slot   (rec_slot),
    .any_valid      (any_valid)
  );

  // Issue
  logic                   issue;
  logic                   issue_busy;
  logic                   pair_valid;
  logic [23:0]            pair_home_x;
  logic [23:0]            pair_home_y;
  logic [23:0]            pair_home_z;
  logic [15:0]            pair_home_q;
  logic [23:0]            pair_nbr_x;
  logic [23:0]            pair_nbr_y;
  logic [23:0]            pair_nbr_z;
  logic [15:0]            pair_nbr_q;
  logic [3:0]             pair_entry;
  logic [10:0]            pair_home_slot;
  logic [10:0]            pair_nbr_slot;
  logic                   pair_fresh;
  logic                   pair_last;
  logic                   return_pop;
  logic [1:0]             credit_release;
  logic                   pair_info_valid;

  rse_pair_issue #(
    .RETURN_CAPACITY (RETURN_CAPACITY)
  ) u_pair_issue (
    .clk             (clk),
    .rst_n           (reset_n),
    .rec_valid       (rec_valid),
    .rec_kind        (rec_kind),
    .rec_entry       (rec_entry),
    .rec_pairs       (rec_pairs),
    .rec_slot        (rec_slot),
    .rec_x           (rec_x),
    .rec_y           (rec_y),
    .rec_z           (rec_z),
    .rec_q           (rec_q),
    .rec_pop         (rec_pop),
    .write_b_enable  (write_b_enable),
    .read_a_entry    (read_a_entry),
    .read_a_x        (read_a_x),
    .read_a_y        (read_a_y),
    .read_a_z        (read_a_z),
    .read_a_q        (read_a_q),
    .read_a_slot     (read_a_slot),
    .read_c_entry    (read_c_entry),
    .read_c_valid    (read_c_valid),
    .drain_fire      (drain_fire),
    .return_pop      (return_pop),
    .credit_release  (credit_release),
    .pairs_in_flight (pair_info_valid),
    .pair_valid      (pair_valid),
    .pair_home_x     (pair_home_x),
    .pair_home_y     (pair_home_y),
    .pair_home_z     (pair_home_z),
    .pair_home_q     (pair_home_q),
    .pair_nbr_x      (pair_nbr_x),
    .pair_nbr_y      (pair_nbr_y),
    .pair_nbr_z      (pair_nbr_z),
    .pair_nbr_q      (pair_nbr_q),
    .pair_entry      (pair_entry),
    .pair_home_slot  (pair_home_slot),
    .pair_nbr_slot   (pair_nbr_slot),
    .pair_fresh      (pair_fresh),
    .pair_last       (pair_last),
    .issue           (issue),
    .busy            (issue_busy)
  );

  // Pair force pipeline, which carries only the last-pair flag
  logic        out_valid;
  logic        out_last;
  logic [23:0] out_fx;
  logic [23:0] out_fy;
  logic [23:0] out_fz;

  rse_pair_pipe #(
    .TAG_W (1)
  ) u_pair_pipe (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (pair_valid),
    .in_tag        (pair_last),
    .home_x        (pair_home_x),
    .home_y        (pair_home_y),
    .home_z        (pair_home_z),
    .home_q        (pair_home_q),
    .nbr_x         (pair_nbr_x),
    .nbr_y         (pair_nbr_y),
    .nbr_z         (pair_nbr_z),
    .nbr_q         (pair_nbr_q),
    .cfg_cutoff_sq (cutoff_sq),
    .cfg_alpha     (alpha),
    .cfg_ewald_k   (ewald_k),
    .out_valid     (out_valid),
    .out_tag       (out_last),
    .out_fx        (out_fx),
    .out_fy        (out_fy),
    .out_fz        (out_fz)
  );

  // Entry, slots and credits of the pairs in flight
  logic [PAIR_INFO_WIDTH-1:0] pair_info;
  logic [3:0]                 update_entry;
  logic [10:0]                update_home_slot;
  logic [10:0]                update_nbr_slot;
  logic                       update_fresh;
  logic [1:0]                 update_credits;

  rse_pair_fifo #(
    .WIDTH (PAIR_INFO_WIDTH),
    .DEPTH (PAIR_DEPTH)
  ) u_pair_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (pair_valid),
    .push_data  ({pair_entry, pair_home_slot, pair_nbr_slot, pair_fresh}),
    .pop        (out_valid),
    .head_valid (pair_info_valid),
    .head_data  (pair_info)
  );

  assign {update_entry, update_home_slot, update_nbr_slot, update_fresh} = pair_info;
  assign update_credits = 2'(update_fresh) + 2'(out_last);

  // Update
  logic                    return_valid;
  logic [RETURN_WIDTH-1:0] return_data;
  logic                    update_busy;

  rse_force_update u_force_update (
    .clk              (clk),
    .rst_n            (reset_n),
    .update_valid     (out_valid),
    .update_last      (out_last),
    .update_entry     (update_entry),
    .update_home_slot (update_home_slot),
    .update_nbr_slot  (update_nbr_slot),
    .update_credits   (update_credits),
    .force_x          (out_fx),
    .force_y          (out_fy),
    .force_z          (out_fz),
    .read_b_entry     (read_b_entry),
    .read_b_valid     (read_b_valid),
    .read_b_owner     (read_b_owner),
    .read_b_fx        (read_b_fx),
    .read_b_fy        (read_b_fy),
    .read_b_fz        (read_b_fz),
    .write_a_enable   (write_a_enable),
    .write_a_entry    (write_a_entry),
    .write_a_owner    (write_a_owner),
    .write_a_fx       (write_a_fx),
    .write_a_fy       (write_a_fy),
    .write_a_fz       (write_a_fz),
    .drain_fire       (drain_fire),
    .read_c_owner     (read_c_owner),
    .read_c_fx        (read_c_fx),
    .read_c_fy        (read_c_fy),
    .read_c_fz        (read_c_fz),
    .return_valid     (return_valid),
    .return_data      (return_data),
    .credit_release   (credit_release),
    .busy             (update_busy)
  );

  // Return FIFO
  logic [RETURN_WIDTH-1:0] force_data;
  logic                    return_empty;

  rse_return_fifo #(
    .WIDTH (RETURN_WIDTH),
    .DEPTH (RETURN_DEPTH)
  ) u_return_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (return_valid),
    .push_data (return_data),
    .out_valid (force_valid),
    .out_ready (force_ready),
    .out_data  (force_data),
    .empty     (return_empty)
  );

  assign {force_slot, force_fx, force_fy, force_fz} = force_data;
  assign return_pop = force_valid && force_ready;

  // Idle, low from the cycle after a record is taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(atom_valid && atom_ready)
           && !issue_busy
           && !pair_info_valid
           && !update_busy
           && return_empty
           && !any_valid;
    end
  end

  // Pair latency, from issue to the partial-force write
  // Hold the checks until the reset has been low for eight cycles
  // A random power-up state of the reset synchronizer and its register stage
  // can pulse the reset low for a cycle or two, which clears too little.
  logic [3:0] reset_cycles = 4'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) ISSUE_TO_UPDATE <= 80);
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) out_valid |-> pair_info_valid);

  // Keep a copy of the issue flags, cleared by reset together with the pairs in
  // flight. Only the latency check reads it, so synthesis removes it.
  logic [ISSUE_TO_UPDATE-1:0] issue_history;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[ISSUE_TO_UPDATE-2:0], issue};
    end
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    write_a_enable == issue_history[ISSUE_TO_UPDATE-1]);

endmodule
