// Atom stream load

module rse_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_enable,
  input  logic         restart,

  input  logic         atom_in_valid,
  output logic         atom_in_ready,
  input  logic [127:0] atom_in_data,

  output logic [7:0]   write_enable,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  output logic [11:0]  loaded
);

  logic         take;
  logic         held_valid;
  logic [10:0]  held_slot;
  logic [127:0] held_data;

  assign take = atom_in_valid && atom_in_ready;

  // Count the records taken
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      loaded <= '0;
    end else if (take) begin
      loaded <= loaded + 12'd1;
    end
  end

  // Drive ready from a register, low once 2,048 records are taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atom_in_ready <= 1'b0;
    end else begin
      atom_in_ready <= load_enable && !loaded[11] && !(take && loaded == 12'd2047);
    end
  end

  // Register the port without an enable, to keep the input fan-out low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    held_data <= atom_in_data;
    held_slot <= loaded[10:0];
  end

  // Write the atom banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= {7'd0, held_valid} << held_slot[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      write_addr <= held_slot[10:3];
      write_data <= held_data;
    end
  end

endmodule
