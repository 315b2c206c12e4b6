// Tile record queue

module rse_record_queue #(
  parameter int WIDTH = 110
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] slot_data [2];
  logic             write_index;
  logic             read_index;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;

  assign push = in_valid && in_ready;

  always_comb begin
    count_next = count;
    if (push && !out_pop) begin
      count_next = count + 2'd1;
    end
    if (out_pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Ready comes from a flop, so it looks one transfer ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
      if (push) begin
        write_index <= !write_index;
      end
      if (out_pop) begin
        read_index <= !read_index;
      end
    end
  end

  // Write the free slot whenever there is one, so the valid input reaches only the
  // pointers and the ready flop drives little beside its port
  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      slot_data[write_index] <= in_data;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = slot_data[read_index];

  // Queue bounds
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) out_pop |-> out_valid);

endmodule
