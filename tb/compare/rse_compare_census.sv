// Pair census of the tile comparison

`timescale 1ns / 1ps

module rse_compare_census
  import rse_compare_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_capture,
  input  logic [31:0] cfg_cutoff_sq,
  input  run_class_t  run_class,
  input  logic        run_paced,
  input  logic        atom_valid,
  input  logic        atom_ready,
  input  logic [1:0]  atom_kind,
  input  logic [3:0]  atom_entry,
  input  logic [4:0]  atom_pairs,
  input  logic [10:0] atom_slot,
  input  logic [23:0] atom_x,
  input  logic [23:0] atom_y,
  input  logic [23:0] atom_z,
  input  logic        force_valid,
  input  logic        force_ready,
  input  logic [10:0] force_slot,
  input  logic [23:0] force_fx,
  input  logic [23:0] force_fy,
  input  logic [23:0] force_fz,
  input  logic        idle
);

  localparam int ENTRIES = 16;
  localparam int GAPS = 6;

  typedef struct {
    longint record;
    bit     outside;
    bit     single;
    bit     paced;
    bit     fresh;
    bit     reaches;
  } neighbor_t;

  // Counts per class
  longint runs [CLASSES];
  longint paced_runs [CLASSES];
  longint pairs [CLASSES];
  longint inside_pairs [CLASSES];
  longint at_cutoff [CLASSES];
  longint below_cutoff [CLASSES];
  longint above_cutoff [CLASSES];

  // Counts of the cases around the cutoff
  longint entry0_outside = 0;
  longint first_pairs = 0;
  longint first_pairs_outside = 0;
  longint switches = 0;
  longint unknown_pairs = 0;
  longint resets = 0;
  longint resets_busy = 0;
  longint resets_followed = 0;
  longint first_after_reset_outside = 0;
  longint four_after_reset_outside = 0;
  longint record_stalls = 0;
  longint return_stalls = 0;
  longint longest_return_stall = 0;
  longint outside_returns = 0;
  longint outside_returns_nonzero = 0;
  longint gaps [GAPS];
  longint gaps_switching = 0;

  // Model state
  logic [23:0]  home_place [ENTRIES][3];
  bit           home_known [ENTRIES];
  bit           home_fresh [ENTRIES];
  logic [31:0]  cutoff = '0;
  run_class_t   current_class = CLASS_CORNERS;
  bit           current_paced = 1'b0;
  bit           last_reset = 1'b1;
  bit           after_reset = 1'b1;
  int           after_reset_pairs = 0;
  longint       records = 0;
  longint       clock_edge = 0;
  longint       stall_length = 0;
  neighbor_t    waiting [int][$];
  neighbor_t    last_return;
  longint       last_return_edge = -1;

  initial begin
    for (int index = 0; index < CLASSES; index++) begin
      {runs[index], paced_runs[index], pairs[index], inside_pairs[index]} = '0;
      {at_cutoff[index], below_cutoff[index], above_cutoff[index]} = '0;
    end
    for (int index = 0; index < GAPS; index++) gaps[index] = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      home_known[entry] = 1'b0;
      home_fresh[entry] = 1'b0;
    end
  end

  // Follow one pair through Distance steps 1 to 4
  function automatic bit count_pair(int entry, logic [23:0] place [3]);
    longint unsigned term;
    bit is_inside;

    if (!home_known[entry]) begin
      unknown_pairs++;
      return 1'b0;
    end
    term = cutoff_term(square_distance(home_place[entry], place));
    is_inside = term < longint'(cutoff);
    pairs[current_class]++;
    inside_pairs[current_class] += longint'(is_inside);
    at_cutoff[current_class] += longint'(term == longint'(cutoff));
    below_cutoff[current_class] += longint'(term + 1 == longint'(cutoff));
    above_cutoff[current_class] += longint'(term == longint'(cutoff) + 1);
    entry0_outside += longint'(entry == 0 && !is_inside);
    if (home_fresh[entry]) begin
      first_pairs++;
      first_pairs_outside += longint'(!is_inside);
      home_fresh[entry] = 1'b0;
    end

    // Leading pairs of the first run after a reset
    if (after_reset) begin
      if (after_reset_pairs == 0) begin
        resets_followed++;
        first_after_reset_outside += longint'(!is_inside);
      end
      after_reset_pairs++;
      if (is_inside) begin
        after_reset = 1'b0;
      end else if (after_reset_pairs == 4) begin
        four_after_reset_outside++;
        after_reset = 1'b0;
      end
    end
    return is_inside;
  endfunction

  // Take one record as the tile does
  task automatic take_record();
    logic [23:0] place [3] = '{atom_x, atom_y, atom_z};
    neighbor_t neighbor;
    bit is_inside;
    bit previous;

    records++;
    case (atom_kind)
      rse_pkg::KIND_HOME: begin
        home_place[atom_entry] = place;
        home_known[atom_entry] = 1'b1;
        home_fresh[atom_entry] = 1'b1;
      end
      rse_pkg::KIND_NEIGHBOR: begin
        neighbor = '{record: records, outside: 1'b1, single: atom_pairs == 5'd1, paced: current_paced,
                     fresh: home_fresh[0], reaches: 1'b0};
        for (int entry = 0; entry < int'(atom_pairs) && entry < ENTRIES; entry++) begin
          is_inside = count_pair(entry, place);
          switches += longint'(entry > 0 && is_inside != previous);
          previous = is_inside;
          neighbor.outside &= !is_inside;
          neighbor.reaches |= is_inside;
        end
        if (atom_pairs != 0) waiting[int'(atom_slot)].push_back(neighbor);
      end
      default: ;
    endcase
  endtask

  // Match a return with its neighbor atom, oldest first
  task automatic take_return();
    neighbor_t neighbor;
    longint gap;

    if (!waiting.exists(int'(force_slot)) || waiting[int'(force_slot)].size() == 0) return;
    neighbor = waiting[int'(force_slot)].pop_front();
    if (neighbor.outside) begin
      outside_returns++;
      if (force_fx != 0 || force_fy != 0 || force_fz != 0) begin
        outside_returns_nonzero++;
        if (outside_returns_nonzero <= 10) begin
          $display("compare: neighbor slot %0d has every pair outside and returns %h %h %h at edge %0d",
                   force_slot, force_fx, force_fy, force_fz, clock_edge);
        end
      end
    end

    // Returns of paced one-pair neighbors keep their issue gaps. A pair on a
    // newly written home entry may emit the old owner first, so skip it.
    if (neighbor.paced && neighbor.single && !neighbor.fresh && last_return_edge >= 0
        && last_return.record == neighbor.record - 1 && last_return.single && !last_return.fresh) begin
      gap = clock_edge - last_return_edge;
      gaps[gap < GAPS ? int'(gap) : 0]++;
      gaps_switching += longint'(neighbor.reaches != last_return.reaches);
    end
    last_return = neighbor;
    last_return_edge = clock_edge;
  endtask

  // Inputs change at the falling edge and outputs at the rising edge, so
  // the rising edge sees what the tile samples.
  always @(posedge clk) begin
    clock_edge++;
    if (cfg_capture) begin
      cutoff = cfg_cutoff_sq;
      current_class = run_class;
      current_paced = run_paced;
      runs[run_class]++;
      paced_runs[run_class] += longint'(run_paced);
    end

    if (!rst_n) begin
      if (last_reset) begin
        resets++;
        resets_busy += longint'(idle === 1'b0);
      end
      waiting.delete();
      last_return_edge = -1;
      after_reset = 1'b1;
      after_reset_pairs = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        home_known[entry] = 1'b0;
        home_fresh[entry] = 1'b0;
      end
    end else begin
      if (atom_valid && atom_ready) take_record();
      if (force_valid && force_ready) take_return();
      record_stalls += longint'(atom_valid && !atom_ready);
      if (force_valid && !force_ready) begin
        return_stalls++;
        stall_length++;
        if (stall_length > longest_return_stall) longest_return_stall = stall_length;
      end else begin
        stall_length = 0;
      end
    end
    last_reset = rst_n;
  end

  function automatic real percent(longint part, longint whole);
    return whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

  task automatic report();
    longint total_pairs = 0;
    longint total_inside = 0;
    string name;
    for (int index = 0; index < CLASSES; index++) begin
      name = CLASS_NAMES[index];
      while (name.len() < 8) name = {name, " "};
      $display("compare: class %s %5d runs (%3d paced), %9d pairs, %8d inside, %7.3f%% inside, %5d at, %5d below, %5d above the cutoff",
               name, runs[index], paced_runs[index], pairs[index], inside_pairs[index],
               percent(inside_pairs[index], pairs[index]), at_cutoff[index], below_cutoff[index],
               above_cutoff[index]);
      total_pairs += pairs[index];
      total_inside += inside_pairs[index];
    end
    $display("compare: all classes %9d pairs, %8d inside, %7.3f%% inside, %0d pairs on unknown home entries",
             total_pairs, total_inside, percent(total_inside, total_pairs), unknown_pairs);
    $display("compare: %0d outside pairs on entry 0, %0d of %0d first pairs of a home atom outside, %0d back-to-back switches between inside and outside",
             entry0_outside, first_pairs_outside, first_pairs, switches);
    $display("compare: issue gaps of paced pairs, %0d of 2, %0d of 3, %0d of 4, %0d of 5 cycles, %0d others, %0d between inside and outside",
             gaps[2], gaps[3], gaps[4], gaps[5], gaps[0] + gaps[1], gaps_switching);
    $display("compare: %0d resets with the power-up one, %0d with the tile busy, %0d followed by pairs, %0d with the first pair outside, %0d with the first four outside",
             resets, resets_busy, resets_followed, first_after_reset_outside, four_after_reset_outside);
    $display("compare: %0d cycles of record stall, %0d of return stall (longest %0d), %0d neighbor returns with every pair outside, %0d of them nonzero",
             record_stalls, return_stalls, longest_return_stall, outside_returns, outside_returns_nonzero);
  endtask

  // Count the findings that fail the run. The class and cutoff counts need
  // a run long enough to draw every class.
  function automatic int failures(bit complete);
    int count = 0;
    longint total_at = 0;
    longint total_below = 0;
    longint total_above = 0;

    if (outside_returns_nonzero != 0) begin
      $display("compare: census FAIL, %0d neighbor returns with every pair outside are nonzero",
               outside_returns_nonzero);
      count++;
    end
    if (!complete) return count;
    for (int index = 0; index < CLASSES; index++) begin
      total_at += at_cutoff[index];
      total_below += below_cutoff[index];
      total_above += above_cutoff[index];
      if (pairs[index] == 0) begin
        $display("compare: census FAIL, class %s drew no pair", CLASS_NAMES[index]);
        count++;
      end
    end
    if (total_at == 0 || total_below == 0 || total_above == 0) begin
      $display("compare: census FAIL, %0d pairs at, %0d below and %0d above the cutoff", total_at,
               total_below, total_above);
      count++;
    end
    return count;
  endfunction

endmodule
