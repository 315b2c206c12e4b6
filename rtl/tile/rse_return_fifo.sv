// Force return FIFO

module rse_return_fifo #(
  parameter int WIDTH = 83,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]       store [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] read_next;
  logic [COUNT_WIDTH-1:0] stored;
  logic [COUNT_WIDTH-1:0] stored_pushed;
  logic                   out_load;

  // Output register
  assign out_load = (!out_valid || out_ready) && stored != '0;
  assign empty = !out_valid && stored == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= stored != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= store[read_index];
    end
  end

  // Pointers and count, with the sum formed ahead of the ready input
  assign stored_pushed = stored + COUNT_WIDTH'(push);
  assign read_next = read_index + INDEX_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      write_index <= write_index + INDEX_WIDTH'(push);
      read_index <= out_load ? read_next : read_index;
      stored <= out_load ? stored_pushed - COUNT_WIDTH'(1) : stored_pushed;
    end
  end

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign store[entry] = data_q;
  end

  // No overflow, and pointers that wrap with the count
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push |-> stored < COUNT_WIDTH'(DEPTH) || out_load);
  assert property (@(posedge clk) (DEPTH & (DEPTH - 1)) == 0);

endmodule
