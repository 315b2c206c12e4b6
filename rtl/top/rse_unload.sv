// Force stream unload

module rse_unload (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          unload_start,
  input  logic [11:0]   unload_total,
  output logic          unload_done,

  output logic [7:0]    bank_read,
  output logic [7:0]    bank_addr,
  input  logic [959:0]  bank_data,

  output logic          record_valid,
  input  logic          record_ready,
  output logic [127:0]  record_data,
  input  logic          port_empty
);

  // Edges from a bank read request to its held data
  localparam int READ_LATENCY = 3;

  logic        active;
  logic [11:0] issue_slot;
  logic [11:0] take_slot;
  logic [3:0]  outstanding;
  logic [3:0]  arrived;
  logic        issue;
  logic        take;
  logic        output_free;
  logic [READ_LATENCY-1:0] issue_delay;

  // Issue only while each bank holds at most one word not yet taken
  assign issue = active && issue_slot != unload_total && !outstanding[3];
  assign output_free = !record_valid || record_ready;
  assign take = active && arrived != '0 && output_free;

  // Track the unload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (unload_start) begin
      active <= 1'b1;
    end else if (unload_done) begin
      active <= 1'b0;
    end
  end

  // Count issued, arrived and taken slots
  always_ff @(posedge clk) begin
    if (!rst_n || unload_start) begin
      issue_slot <= '0;
      take_slot <= '0;
      outstanding <= '0;
      arrived <= '0;
    end else begin
      if (issue) begin
        issue_slot <= issue_slot + 12'd1;
      end
      if (take) begin
        take_slot <= take_slot + 12'd1;
      end
      case ({issue, take})
        2'b10: outstanding <= outstanding + 4'd1;
        2'b01: outstanding <= outstanding - 4'd1;
        default: ;
      endcase
      case ({issue_delay[READ_LATENCY-1], take})
        2'b10: arrived <= arrived + 4'd1;
        2'b01: arrived <= arrived - 4'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[READ_LATENCY-2:0], issue};
    end
  end

  // Request the bank reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= {7'd0, issue} << issue_slot[2:0];
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= issue_slot[10:3];
  end

  // Pass the records to the port stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (take) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      record_data <= {8'd0, bank_data[120*take_slot[2:0] +: 120]};
    end
  end

  // Signal the end of the unload once the port stage has sent the last record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_done <= 1'b0;
    end else begin
      unload_done <= active && !unload_done && take_slot == unload_total && !record_valid && port_empty;
    end
  end

endmodule
