// Tile port comparison

`timescale 1ns / 1ps

module rse_compare_checker #(
  parameter int WIDTH = 94
) (
  input  logic             clk,
  input  logic             compare_on,
  input  logic             force_ready,
  input  logic [WIDTH-1:0] reference,
  input  logic [WIDTH-1:0] current
);

  // Port fields of both buses, from the top bit down
  localparam int FIELDS = 8;
  localparam string NAMES [FIELDS] = '{"scan_out", "atom_ready", "force_valid", "force_slot",
                                       "force_fx", "force_fy", "force_fz", "idle"};
  localparam int WIDTHS [FIELDS] = '{8, 1, 1, 11, 24, 24, 24, 1};

  longint compared = 0;
  longint mismatches = 0;
  longint returns = 0;
  longint returns_nonzero = 0;
  longint first_mismatch = -1;
  longint unknown = 0;
  int     reported = 0;
  int     report_limit = 20;

  initial begin
    void'($value$plusargs("report_limit=%d", report_limit));
  end

  function automatic logic [23:0] field(logic [WIDTH-1:0] bus, int index);
    int low = WIDTH;
    for (int k = 0; k <= index; k++) begin
      low -= WIDTHS[k];
    end
    return 24'((bus >> low) & ((WIDTH'(1) << WIDTHS[index]) - 1));
  endfunction

  // Every output is a flop or a constant, so the middle of the cycle sees
  // the value that the next edge samples.
  always @(negedge clk) begin
    if (compare_on) begin
      compared++;
      unknown += longint'($isunknown(reference) || $isunknown(current));
      if (reference !== current) begin
        mismatches++;
        if (first_mismatch < 0) begin
          first_mismatch = compared;
        end
        for (int k = 0; k < FIELDS; k++) begin
          if (field(reference, k) !== field(current, k) && reported < report_limit) begin
            $display("mismatch at cycle %0d: %s release 1.1 %h, current %h", compared, NAMES[k],
                     field(reference, k), field(current, k));
            reported++;
          end
        end
      end

      // Returns taken on the next edge
      if (reference[WIDTH-10] === 1'b1 && force_ready === 1'b1) begin
        returns++;
        returns_nonzero += longint'(field(reference, 4) != 0 || field(reference, 5) != 0
                                    || field(reference, 6) != 0);
      end
    end
  end

endmodule
