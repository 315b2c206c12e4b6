// Return queue in front of one force bank

module rse_bank_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        west_valid,
  input  logic [7:0]  west_address,
  input  logic [71:0] west_force,
  input  logic        east_valid,
  input  logic [7:0]  east_address,
  input  logic [71:0] east_force,
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [7:0]  ret_addr,
  output logic [71:0] ret_force,
  output logic        west_full,
  output logic        east_full
);

  // One entry for each bus
  logic [7:0]  west_entry_address;
  logic [71:0] west_entry_force;
  logic [7:0]  east_entry_address;
  logic [71:0] east_entry_force;
  logic        show_east;
  logic        prefer_east;
  logic        taken;
  logic        west_full_next;
  logic        east_full_next;

  // Keep showing the same entry until the bank takes it
  assign show_east = east_full && (!west_full || prefer_east);
  assign ret_valid = west_full || east_full;
  assign ret_addr = show_east ? east_entry_address : west_entry_address;
  assign ret_force = show_east ? east_entry_force : west_entry_force;
  assign taken = ret_valid && ret_ready;

  assign west_full_next = west_valid || (west_full && !(taken && !show_east));
  assign east_full_next = east_valid || (east_full && !(taken && show_east));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_full <= 1'b0;
      east_full <= 1'b0;
      prefer_east <= 1'b0;
    end else begin
      west_full <= west_full_next;
      east_full <= east_full_next;
      if (taken) begin
        prefer_east <= !show_east;
      end else if (ret_valid) begin
        prefer_east <= show_east;
      end
    end
  end

  // Follow the bus into a free entry, so that the bus valid from the band
  // drives only the full flags and not every entry flop
  always_ff @(posedge clk) begin
    if (!west_full) begin
      west_entry_address <= west_address;
      west_entry_force <= west_force;
    end
    if (!east_full) begin
      east_entry_address <= east_address;
      east_entry_force <= east_force;
    end
  end

  // Check that a bus writes only into its own free entry
  // synthesis translate_off
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(west_valid && west_full))
        else $error("rse_bank_queue: west entry overwritten");
      assert (!(east_valid && east_full))
        else $error("rse_bank_queue: east entry overwritten");
    end
  end
  // synthesis translate_on

endmodule
