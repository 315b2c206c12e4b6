// Atom stream load

module rse_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         late_rst_n,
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

  logic         port_valid;
  logic         port_ready;
  logic [127:0] port_data;
  logic         take;
  logic [1:0]   pending;
  logic [12:0]  reserved;

  // Register the port without logic in front, to keep the pins close to
  // their flops. A record is known to be taken one cycle after its edge.
  // Every register behind atom_in_ready takes the late reset, so that the
  // records taken up to the edge on which ready falls still reach the banks.
  always_ff @(posedge clk) begin
    if (!late_rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= atom_in_valid;
      port_ready <= atom_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= atom_in_data;
  end

  assign take = port_valid && port_ready;

  // Count the records taken
  always_ff @(posedge clk) begin
    if (!late_rst_n || restart) begin
      loaded <= '0;
    end else if (take) begin
      loaded <= loaded + 12'd1;
    end
  end

  // Drive ready from a register, low once 2,048 records are taken. The record
  // being registered and the one that the present ready may take both count.
  assign pending = 2'(take) + 2'(atom_in_ready);
  assign reserved = {1'b0, loaded} + {11'd0, pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atom_in_ready <= 1'b0;
    end else begin
      atom_in_ready <= load_enable && reserved < 13'd2048;
    end
  end

  // Write the atom banks
  always_ff @(posedge clk) begin
    if (!late_rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= {7'd0, take} << loaded[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_addr <= loaded[10:3];
      write_data <= port_data;
    end
  end

endmodule
