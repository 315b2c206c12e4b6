// Walker last step against its mutant

module walker_last_step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        segment_write,
  input  logic [1:0]  segment_kind,
  input  logic [10:0] segment_slot,
  input  logic [5:0]  segment_length,
  input  logic [4:0]  segment_pairs,
  input  logic        segment_step,
  input  logic        request_taken
);

  logic        real_free;
  logic        real_valid;
  logic [1:0]  real_kind;
  logic [3:0]  real_entry;
  logic [4:0]  real_pairs;
  logic [10:0] real_slot;
  logic        mutant_free;
  logic        mutant_valid;
  logic [1:0]  mutant_kind;
  logic [3:0]  mutant_entry;
  logic [4:0]  mutant_pairs;
  logic [10:0] mutant_slot;

  rse_tile_walker u_real (
    .clk            (clk),
    .rst_n          (rst_n),
    .segment_write  (segment_write),
    .segment_kind   (segment_kind),
    .segment_slot   (segment_slot),
    .segment_length (segment_length),
    .segment_pairs  (segment_pairs),
    .segment_step   (segment_step),
    .segment_free   (real_free),
    .request_valid  (real_valid),
    .request_taken  (request_taken),
    .request_kind   (real_kind),
    .request_entry  (real_entry),
    .request_pairs  (real_pairs),
    .request_slot   (real_slot)
  );

  rse_tile_walker_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .segment_write  (segment_write),
    .segment_kind   (segment_kind),
    .segment_slot   (segment_slot),
    .segment_length (segment_length),
    .segment_pairs  (segment_pairs),
    .segment_step   (segment_step),
    .segment_free   (mutant_free),
    .request_valid  (mutant_valid),
    .request_taken  (request_taken),
    .request_kind   (mutant_kind),
    .request_entry  (mutant_entry),
    .request_pairs  (mutant_pairs),
    .request_slot   (mutant_slot)
  );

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

  // Segments of 1 to 32 records outside reset, as the planner writes them
`ifndef NO_LENGTH_BOUND
  always_comb begin
    if (segment_write && rst_n) begin
      assume (segment_length >= 6'd1 && segment_length <= 6'd32);
    end
  end
`endif

  // Every output in every cycle
  always_comb begin
    if (!first_cycle) begin
      assert ({real_free, real_valid, real_kind, real_entry, real_pairs, real_slot}
              == {mutant_free, mutant_valid, mutant_kind, mutant_entry, mutant_pairs, mutant_slot});
    end
  end

endmodule
