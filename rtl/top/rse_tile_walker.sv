// Record walker for one tile

module rse_tile_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        segment_write,
  input  logic [1:0]  segment_kind,
  input  logic [10:0] segment_slot,
  input  logic [5:0]  segment_length,
  input  logic [4:0]  segment_pairs,
  input  logic        segment_step,
  output logic        segment_free,
  output logic        request_valid,
  input  logic        request_taken,
  output logic [1:0]  request_kind,
  output logic [3:0]  request_entry,
  output logic [4:0]  request_pairs,
  output logic [10:0] request_slot
);

  import rse_pkg::*;

  // Segment waiting
  logic        queued_valid;
  logic [1:0]  queued_kind;
  logic [10:0] queued_slot;
  logic [5:0]  queued_length;
  logic [4:0]  queued_pairs;
  logic        queued_step;

  // Segment in progress
  logic [5:0]  remaining;
  logic        on_last;
  logic        step;
  logic        finishing;
  logic        load;

  assign segment_free = !queued_valid;
  assign finishing = request_valid && request_taken && on_last;
  assign load = queued_valid && (!request_valid || finishing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else if (segment_write) begin
      queued_valid <= 1'b1;
    end else if (load) begin
      queued_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_write) begin
      queued_kind <= segment_kind;
      queued_slot <= segment_slot;
      queued_length <= segment_length;
      queued_pairs <= segment_pairs;
      queued_step <= segment_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (load) begin
      request_valid <= 1'b1;
    end else if (finishing) begin
      request_valid <= 1'b0;
    end
  end

  // Step through the segment
  always_ff @(posedge clk) begin
    if (load) begin
      request_kind <= queued_kind;
      request_slot <= queued_slot;
      request_pairs <= queued_pairs;
      request_entry <= '0;
      remaining <= queued_length;
      on_last <= (queued_length == 6'd1);
      step <= queued_step;
    end else if (request_valid && request_taken) begin
      request_slot <= request_slot + 11'd1;
      request_pairs <= request_pairs + 5'(step);
      remaining <= remaining - 6'd1;
      on_last <= (remaining == 6'd2);
      if (request_kind == KIND_HOME) begin
        request_entry <= request_entry + 4'd1;
      end
    end
  end

endmodule
