// Pairs in flight

module rse_pair_fifo #(
  parameter int WIDTH = 28,
  parameter int DEPTH = 25
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int STORE = DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(STORE);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]       store [STORE];
  logic [WIDTH-1:0]       store_oldest;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic                   head_from_push;
  logic                   head_from_store;
  logic                   store_write;

  // Keep the oldest pair in a register, so the update stage starts from a flop
  assign head_from_push = push && (count == '0 || (count == COUNT_WIDTH'(1) && pop));
  assign head_from_store = pop && count >= COUNT_WIDTH'(2);
  assign store_write = push && !head_from_push;
  assign head_valid = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (push && !pop) begin
        count <= count + COUNT_WIDTH'(1);
      end
      if (pop && !push) begin
        count <= count - COUNT_WIDTH'(1);
      end
      if (store_write) begin
        write_index <= write_index == INDEX_WIDTH'(STORE - 1) ? '0 : write_index + INDEX_WIDTH'(1);
      end
      if (head_from_store) begin
        read_index <= read_index == INDEX_WIDTH'(STORE - 1) ? '0 : read_index + INDEX_WIDTH'(1);
      end
    end
  end

  // Select the oldest stored entry, with no read past the last one
  always_comb begin
    store_oldest = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      store_oldest |= {WIDTH{read_index == INDEX_WIDTH'(entry)}} & store[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_push) begin
      head_data <= push_data;
    end else if (head_from_store) begin
      head_data <= store_oldest;
    end
  end

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write && write_index == INDEX_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign store[entry] = data_q;
  end

  // Occupancy bounds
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push && !pop |-> count < COUNT_WIDTH'(DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pop |-> head_valid);

endmodule
