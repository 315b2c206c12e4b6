// Small register FIFO

module rse_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_W = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [POINTER_W:0]   count_next;

  assign count_next = count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
  assign out_valid = (count != '0);
  assign out_data = storage[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Check for overflow and underflow, which the senders' credits rule out
  // synthesis translate_off
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && (count == (POINTER_W + 1)'(DEPTH))))
        else $error("rse_fifo: push into a full FIFO");
      assert (!(pop && (count == '0)))
        else $error("rse_fifo: pop from an empty FIFO");
    end
  end
  // synthesis translate_on

endmodule
