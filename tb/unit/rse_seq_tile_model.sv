// Behavioural tile for the sequencer testbench

`timescale 1ps / 1ps

module rse_seq_tile_model #(
  parameter int LATENCY = 48,
  parameter int FIFO_LIMIT = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          stall_percent,
  input  logic        atom_valid,
  output logic        atom_ready,
  input  logic [1:0]  atom_kind,
  input  logic [3:0]  atom_entry,
  input  logic [4:0]  atom_pairs,
  input  logic [10:0] atom_slot,
  output logic        force_valid,
  input  logic        force_ready,
  output logic [10:0] force_slot,
  output logic [23:0] force_fx,
  output logic [23:0] force_fy,
  output logic [23:0] force_fz,
  output logic        idle
);

  import rse_pkg::*;

  typedef struct {
    longint    due;
    logic [10:0] slot;
    int        pairs;
  } pending_t;

  // Home entries and returns
  logic        entry_valid [16];
  logic [10:0] entry_owner [16];
  int          entry_pairs [16];
  pending_t    in_flight [$];
  pending_t    fifo [$];
  int          busy;
  longint      now;

  function automatic void emit(longint due, logic [10:0] slot, int pairs);
    pending_t item;
    item.due = due;
    item.slot = slot;
    item.pairs = pairs;
    in_flight.push_back(item);
  endfunction

  function automatic bit any_entry();
    for (int k = 0; k < 16; k++) begin
      if (entry_valid[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        entry_valid[k] = 1'b0;
        entry_pairs[k] = 0;
      end
      in_flight.delete();
      fifo.delete();
      busy = 0;
      now = 0;
      atom_ready <= 1'b0;
      force_valid <= 1'b0;
      idle <= 1'b1;
    end else begin
      now++;

      // Return taken by the network
      if (force_valid && force_ready) begin
        void'(fifo.pop_front());
      end

      // Take a record at the real tile's rate
      if (busy > 0) begin
        busy--;
      end
      if (atom_valid && atom_ready) begin
        case (atom_kind)
          KIND_HOME: begin
            if (entry_valid[atom_entry]) begin
              emit(now + LATENCY, entry_owner[atom_entry], entry_pairs[atom_entry]);
            end
            entry_valid[atom_entry] = 1'b1;
            entry_owner[atom_entry] = atom_slot;
            entry_pairs[atom_entry] = 0;
            busy = 0;
          end
          KIND_NEIGHBOR: begin
            for (int k = 0; k < int'(atom_pairs); k++) begin
              entry_pairs[k]++;
            end
            emit(now + 2 * atom_pairs + LATENCY, atom_slot, int'(atom_pairs));
            busy = 2 * atom_pairs - 1;
          end
          default: begin
            for (int k = 0; k < 16; k++) begin
              if (entry_valid[k]) begin
                emit(now + LATENCY, entry_owner[k], entry_pairs[k]);
                entry_valid[k] = 1'b0;
              end
            end
            busy = 0;
          end
        endcase
      end

      // Move finished updates into the return FIFO, two a cycle at most
      begin
        int moved;
        moved = 0;
        for (int i = 0; i < in_flight.size(); i++) begin
          if ((moved < 2) && (in_flight[i].due <= now)) begin
            fifo.push_back(in_flight[i]);
            in_flight.delete(i);
            moved++;
            i--;
          end
        end
      end

      // Outputs for the next cycle
      atom_ready <= (busy == 0) && ((fifo.size() + in_flight.size()) < FIFO_LIMIT)
                    && ($urandom_range(99) >= stall_percent);
      force_valid <= (fifo.size() != 0);
      if (fifo.size() != 0) begin
        force_slot <= fifo[0].slot;
        force_fx <= 24'(fifo[0].pairs);
        force_fy <= 24'd1;
        force_fz <= 24'(fifo[0].slot);
      end
      idle <= (busy == 0) && (in_flight.size() == 0) && (fifo.size() == 0) && !any_entry();
    end
  end

endmodule
