// Sequencer and tile network testbench

`timescale 1ps / 1ps

module rse_seq_tb;

  import rse_pkg::*;

  parameter int TILES = rse_pkg::TILES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever #355 clk = ~clk;
  end

  // Run settings
  logic         run_start = 1'b0;
  logic [3:0]   run_nx = '0;
  logic [3:0]   run_ny = '0;
  logic [3:0]   run_nz = '0;
  logic [767:0] run_counts = '0;

  // Banks and tiles
  logic [7:0]          atom_rd_en;
  logic [63:0]         atom_rd_addr;
  logic [1023:0]       atom_rd_data;
  logic [TILES-1:0]    tile_atom_valid;
  logic [TILES-1:0]    tile_atom_ready;
  logic [2*TILES-1:0]  tile_atom_kind;
  logic [4*TILES-1:0]  tile_atom_entry;
  logic [5*TILES-1:0]  tile_atom_pairs;
  logic [11*TILES-1:0] tile_atom_slot;
  logic [24*TILES-1:0] tile_atom_x;
  logic [24*TILES-1:0] tile_atom_y;
  logic [24*TILES-1:0] tile_atom_z;
  logic [16*TILES-1:0] tile_atom_q;
  logic [TILES-1:0]    tile_force_valid;
  logic [TILES-1:0]    tile_force_ready;
  logic [11*TILES-1:0] tile_force_slot;
  logic [24*TILES-1:0] tile_force_fx;
  logic [24*TILES-1:0] tile_force_fy;
  logic [24*TILES-1:0] tile_force_fz;
  logic [TILES-1:0]    tile_idle;
  logic [7:0]          ret_valid;
  logic [7:0]          ret_ready;
  logic [63:0]         ret_addr;
  logic [191:0]        ret_fx;
  logic [191:0]        ret_fy;
  logic [191:0]        ret_fz;
  logic                seq_done;
  logic                net_empty;
  logic [31:0]         pair_count;

  rse_interconnect #(
    .TILES (TILES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .run_start        (run_start),
    .run_nx           (run_nx),
    .run_ny           (run_ny),
    .run_nz           (run_nz),
    .run_counts       (run_counts),
    .atom_rd_en       (atom_rd_en),
    .atom_rd_addr     (atom_rd_addr),
    .atom_rd_data     (atom_rd_data),
    .tile_atom_valid  (tile_atom_valid),
    .tile_atom_ready  (tile_atom_ready),
    .tile_atom_kind   (tile_atom_kind),
    .tile_atom_entry  (tile_atom_entry),
    .tile_atom_pairs  (tile_atom_pairs),
    .tile_atom_slot   (tile_atom_slot),
    .tile_atom_x      (tile_atom_x),
    .tile_atom_y      (tile_atom_y),
    .tile_atom_z      (tile_atom_z),
    .tile_atom_q      (tile_atom_q),
    .tile_force_valid (tile_force_valid),
    .tile_force_ready (tile_force_ready),
    .tile_force_slot  (tile_force_slot),
    .tile_force_fx    (tile_force_fx),
    .tile_force_fy    (tile_force_fy),
    .tile_force_fz    (tile_force_fz),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_addr         (ret_addr),
    .ret_fx           (ret_fx),
    .ret_fy           (ret_fy),
    .ret_fz           (ret_fz),
    .seq_done         (seq_done),
    .net_empty        (net_empty),
    .pair_count       (pair_count)
  );

  // Test settings from plusargs
  string case_file;
  int    ready_stall = 0;
  int    bank_stall = 0;
  int    reset_at = 0;
  real   min_rate = 0.0;
  int    timeout = 2000000;
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", message);
    end
  endfunction

  // Count cycles
  longint cycle_count = 0;
  longint start_cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // Atom banks
  function automatic logic [127:0] atom_record(int slot);
    logic [127:0] record;
    record[23:0] = 24'(slot * 7 + 1);
    record[47:24] = 24'(slot * 13 + 2);
    record[71:48] = 24'(slot * 17 + 3);
    record[87:72] = 16'(slot * 5 + 4);
    record[111:88] = 24'(slot);
    record[127:112] = 16'h0001;
    return record;
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_atom_bank
    fakeram_256x128 u_bank (
      .clk     (clk),
      .ce_in   (atom_rd_en[b]),
      .we_in   (1'b0),
      .addr_in (atom_rd_addr[8 * b +: 8]),
      .wd_in   ('0),
      .rd_out  (atom_rd_data[128 * b +: 128])
    );
  end

  // Behavioural tiles
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    rse_seq_tile_model u_tile (
      .clk           (clk),
      .rst_n         (rst_n),
      .stall_percent (ready_stall),
      .atom_valid    (tile_atom_valid[t]),
      .atom_ready    (tile_atom_ready[t]),
      .atom_kind     (tile_atom_kind[2 * t +: 2]),
      .atom_entry    (tile_atom_entry[4 * t +: 4]),
      .atom_pairs    (tile_atom_pairs[5 * t +: 5]),
      .atom_slot     (tile_atom_slot[11 * t +: 11]),
      .force_valid   (tile_force_valid[t]),
      .force_ready   (tile_force_ready[t]),
      .force_slot    (tile_force_slot[11 * t +: 11]),
      .force_fx      (tile_force_fx[24 * t +: 24]),
      .force_fy      (tile_force_fy[24 * t +: 24]),
      .force_fz      (tile_force_fz[24 * t +: 24]),
      .idle          (tile_idle[t])
    );
  end

  // Model the force banks, which take a return every other cycle, and check each one's bank and word
  longint force_sum [2048];
  int     return_count [2048];
  logic [7:0] bank_took;

  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        bank_took[b] <= 1'b0;
        ret_ready[b] <= 1'b0;
      end else begin
        if (ret_valid[b] && ret_ready[b]) begin
          int slot;
          slot = int'({ret_addr[8 * b +: 8], 3'(b)});
          if (int'(ret_fz[24 * b +: 11]) != slot) begin
            fail($sformatf("return for slot %0d reached bank %0d word %0d", ret_fz[24 * b +: 11], b,
                           ret_addr[8 * b +: 8]));
          end
          force_sum[slot] += longint'(ret_fx[24 * b +: 24]);
          return_count[slot]++;
        end
        bank_took[b] <= ret_valid[b] && ret_ready[b];
        ret_ready[b] <= !(ret_valid[b] && ret_ready[b]) && ($urandom_range(99) >= bank_stall);
      end
    end
  end

  // Collect the pairs at every tile port
  logic [10:0] home_slot [TILES][16];
  int          flush_count [TILES];
  int          seen [int];
  longint      records_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        flush_count[t] = 0;
      end
      seen.delete();
      records_taken = 0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (tile_atom_valid[t] && tile_atom_ready[t]) begin
          logic [1:0]   kind;
          logic [3:0]   entry;
          logic [4:0]   pairs;
          logic [10:0]  slot;
          logic [127:0] expected;
          kind = tile_atom_kind[2 * t +: 2];
          entry = tile_atom_entry[4 * t +: 4];
          pairs = tile_atom_pairs[5 * t +: 5];
          slot = tile_atom_slot[11 * t +: 11];
          expected = (kind == KIND_FLUSH) ? '0 : atom_record(int'(slot));
          records_taken++;
          if (records_taken == 1) begin
            $display("first record taken %0d cycles after the start", cycle_count - start_cycle_count);
          end
          if (flush_count[t] != 0) begin
            fail($sformatf("tile %0d took a record after its flush", t));
          end
          if ({tile_atom_q[16 * t +: 16], tile_atom_z[24 * t +: 24], tile_atom_y[24 * t +: 24],
               tile_atom_x[24 * t +: 24]} !== expected[87:0]) begin
            fail($sformatf("tile %0d slot %0d kind %0d carries the wrong atom %h, expected %h", t, slot, kind,
                           {tile_atom_q[16 * t +: 16], tile_atom_z[24 * t +: 24], tile_atom_y[24 * t +: 24],
                            tile_atom_x[24 * t +: 24]}, expected[87:0]));
          end
          case (kind)
            KIND_HOME: begin
              if (pairs != 0) begin
                fail($sformatf("tile %0d home record with pairs %0d", t, pairs));
              end
              home_slot[t][entry] = slot;
            end
            KIND_NEIGHBOR: begin
              if ((pairs == 0) || (pairs > 16) || (entry != 0)) begin
                fail($sformatf("tile %0d neighbor record with pairs %0d entry %0d", t, pairs, entry));
              end
              for (int k = 0; k < int'(pairs); k++) begin
                seen[int'(home_slot[t][k]) * 2048 + int'(slot)]++;
              end
            end
            KIND_FLUSH: begin
              if ((pairs != 0) || (entry != 0) || (slot != 0)) begin
                fail($sformatf("tile %0d flush record with fields set", t));
              end
              flush_count[t]++;
            end
            default: begin
              fail($sformatf("tile %0d record of kind %0d", t, kind));
            end
          endcase
        end
      end
    end
  end

  // Check that home batches go out largest cell first, ties by cell index
  int order_items;
  int order_cell;
  int order_batch;

  always @(posedge clk) begin
    if (!rst_n) begin
      order_items = 0;
      order_cell = -1;
      order_batch = 0;
    end else if (dut.u_sequencer.item_valid && dut.u_sequencer.item_ready) begin
      int home_cell;
      int batch;
      home_cell = int'(dut.u_sequencer.item_x)
                  + grid[0] * (int'(dut.u_sequencer.item_y) + grid[1] * int'(dut.u_sequencer.item_z));
      batch = int'(dut.u_sequencer.item_batch);
      if (order_items == 0) begin
        if (batch != 0) begin
          fail($sformatf("first home batch is batch %0d of cell %0d", batch, home_cell));
        end
      end else if (home_cell == order_cell) begin
        if ((batch != 1) || (order_batch != 0) || (cell_count[home_cell] <= 16)) begin
          fail($sformatf("cell %0d handed out again as batch %0d", home_cell, batch));
        end
      end else if ((batch != 0) || (cell_count[home_cell] > cell_count[order_cell])
                   || ((cell_count[home_cell] == cell_count[order_cell]) && (home_cell < order_cell))) begin
        fail($sformatf("cell %0d (%0d atoms) handed out after cell %0d (%0d atoms)", home_cell,
                       cell_count[home_cell], order_cell, cell_count[order_cell]));
      end
      order_items++;
      order_cell = home_cell;
      order_batch = batch;
    end
  end

  // Check that no control output is unknown out of reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({atom_rd_en, tile_atom_valid, tile_force_ready, ret_valid, seq_done, net_empty,
                             pair_count})) begin
      fail($sformatf("unknown control output at %0t", $time));
    end
    for (int b = 0; b < 8; b++) begin
      if (rst_n && atom_rd_en[b] && $isunknown(atom_rd_addr[8 * b +: 8])) begin
        fail($sformatf("unknown read address on bank %0d at %0t", b, $time));
      end
    end
  end

  // Check that pair_count only shows counts that the sequencer really reached,
  // within the last few cycles. The reference adds the pairs of the neighbor
  // records that the atom network takes from the sequencer.
  localparam int COUNT_HISTORY = 8;

  longint reached_count;
  longint reached [$];
  int     count_lag;
  int     count_lag_max = 0;

  always @(posedge clk) begin
    if (!rst_n || run_start) begin
      reached_count = 0;
      reached = {0};
    end else begin
      count_lag = -1;
      foreach (reached[i]) begin
        if (longint'(pair_count) == reached[i]) begin
          count_lag = reached.size() - 1 - i;
        end
      end
      if (count_lag < 0) begin
        fail($sformatf("pair_count %0d at %0t is no count of the last %0d cycles (now %0d)", pair_count, $time,
                       reached.size(), reached_count));
      end else if (count_lag > count_lag_max) begin
        count_lag_max = count_lag;
      end
      for (int t = 0; t < TILES; t++) begin
        if (dut.u_sequencer.request_taken[t] && (dut.u_sequencer.request_kind[2 * t +: 2] == KIND_NEIGHBOR)) begin
          reached_count += longint'(dut.u_sequencer.request_pairs[5 * t +: 5]);
        end
      end
      reached.push_back(reached_count);
      if (reached.size() > COUNT_HISTORY) begin
        void'(reached.pop_front());
      end
    end
  end

  // Check the empty flags against the traffic at the ports, in every cycle
  longint records_granted;
  longint records_out;
  longint returns_in;
  longint returns_out;
  bit     holding;

  always @(posedge clk) begin
    if (!rst_n) begin
      records_granted = 0;
      records_out = 0;
      returns_in = 0;
      returns_out = 0;
    end else begin
      holding = (records_granted != records_out) || (returns_in != returns_out);
      if (net_empty && holding) begin
        fail($sformatf("net_empty high with %0d records and %0d returns held at %0t", records_granted - records_out,
                       returns_in - returns_out, $time));
      end
      if (!net_empty && !holding) begin
        fail($sformatf("net_empty low with both networks drained at %0t", $time));
      end
      if (dut.atom_empty != (records_granted == records_out)) begin
        fail($sformatf("atom network empty flag %0b with %0d records held at %0t", dut.atom_empty,
                       records_granted - records_out, $time));
      end
      if (dut.return_empty != (returns_in == returns_out)) begin
        fail($sformatf("return network empty flag %0b with %0d returns held at %0t", dut.return_empty,
                       returns_in - returns_out, $time));
      end
      records_granted += $countones(dut.u_atom_network.g_bus[0].u_bus.grant);
      records_granted += $countones(dut.u_atom_network.g_bus[1].u_bus.grant);
      for (int t = 0; t < TILES; t++) begin
        if (tile_atom_valid[t] && tile_atom_ready[t]) begin
          records_out++;
        end
        if (tile_force_valid[t] && tile_force_ready[t]) begin
          returns_in++;
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (ret_valid[b] && ret_ready[b]) begin
          returns_out++;
        end
      end
    end
  end

  // Read the case
  int          grid [3];
  int          cell_count [128];
  int          atoms;
  int          participation [2048];
  int          total_pairs;
  int          listed_pairs;
  int          reference [$];

  task automatic read_case();
    int    file;
    int    value;
    int    home;
    int    neighbor;
    string header;
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open case file %s", case_file);
    end
    void'($fgets(header, file));
    for (int i = 0; i < 3; i++) begin
      void'($fscanf(file, "%d", grid[i]));
    end
    for (int c = 0; c < 128; c++) begin
      cell_count[c] = 0;
    end
    for (int c = 0; c < grid[0] * grid[1] * grid[2]; c++) begin
      void'($fscanf(file, "%d", value));
      cell_count[c] = value;
    end
    void'($fscanf(file, "%d", atoms));
    for (int s = 0; s < atoms; s++) begin
      void'($fscanf(file, "%d", participation[s]));
    end
    void'($fscanf(file, "%d", total_pairs));
    void'($fscanf(file, "%d", listed_pairs));
    for (int i = 0; i < listed_pairs; i++) begin
      if ($fscanf(file, "%d %d", home, neighbor) != 2) begin
        $fatal(1, "case file %s ends early", case_file);
      end
      reference.push_back(home * 2048 + neighbor);
    end
    $fclose(file);
    $display("case %s: grid %0d x %0d x %0d, %0d atoms, %0d pairs, %0d listed", case_file, grid[0], grid[1],
             grid[2], atoms, total_pairs, listed_pairs);
  endtask

  task automatic load_banks();
    for (int s = 0; s < 2048; s++) begin
      g_atom_bank_load(s % 8, s / 8, (s < atoms) ? atom_record(s) : '0);
    end
  endtask

  function automatic void g_atom_bank_load(int bank, int address, logic [127:0] record);
    case (bank)
      0: g_atom_bank[0].u_bank.mem[address] = record;
      1: g_atom_bank[1].u_bank.mem[address] = record;
      2: g_atom_bank[2].u_bank.mem[address] = record;
      3: g_atom_bank[3].u_bank.mem[address] = record;
      4: g_atom_bank[4].u_bank.mem[address] = record;
      5: g_atom_bank[5].u_bank.mem[address] = record;
      6: g_atom_bank[6].u_bank.mem[address] = record;
      default: g_atom_bank[7].u_bank.mem[address] = record;
    endcase
  endfunction

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int s = 0; s < 2048; s++) begin
      force_sum[s] = 0;
      return_count[s] = 0;
    end
  endtask

  // Start in the cycle after the call, which may be the first cycle out of reset
  task automatic start_run();
    run_nx = 4'(grid[0]);
    run_ny = 4'(grid[1]);
    run_nz = 4'(grid[2]);
    for (int c = 0; c < 128; c++) begin
      // Give cells outside the grid a count that must be ignored
      run_counts[6 * c +: 6] = (c < grid[0] * grid[1] * grid[2]) ? 6'(cell_count[c]) : 6'd7;
    end
    run_start = 1'b1;
    start_cycle_count = cycle_count;
    @(posedge clk);
    #1 run_start = 1'b0;
  endtask

  // Check the run
  task automatic check_run(longint cycles);
    int missing;
    int repeated;
    real rate;

    $display("checking pairs");
    missing = 0;
    repeated = 0;
    foreach (reference[i]) begin
      if (!seen.exists(reference[i])) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("pair (%0d, %0d) never sent", reference[i] / 2048, reference[i] % 2048));
        end
      end else begin
        if (seen[reference[i]] != 1) begin
          repeated++;
          if (repeated <= 5) begin
            fail($sformatf("pair (%0d, %0d) sent %0d times", reference[i] / 2048, reference[i] % 2048,
                           seen[reference[i]]));
          end
        end
        seen.delete(reference[i]);
      end
    end
    if ((listed_pairs != 0) && (seen.num() != 0)) begin
      fail($sformatf("%0d pairs sent that are not candidates", seen.num()));
    end
    if (pair_count != 32'(total_pairs)) begin
      fail($sformatf("pair_count %0d, expected %0d", pair_count, total_pairs));
    end
    $display("pair_count trailed the records by up to %0d cycles", count_lag_max);

    $display("checking the order of home batches");
    begin
      int batches;
      batches = 0;
      for (int c = 0; c < 128; c++) begin
        batches += (cell_count[c] + 15) / 16;
      end
      if (order_items != batches) begin
        fail($sformatf("%0d home batches handed out, expected %0d", order_items, batches));
      end
    end

    $display("checking flushes and returns");
    for (int t = 0; t < TILES; t++) begin
      if (flush_count[t] != 1) begin
        fail($sformatf("tile %0d took %0d flushes", t, flush_count[t]));
      end
    end
    for (int s = 0; s < 2048; s++) begin
      if (force_sum[s] != longint'((s < atoms) ? participation[s] : 0)) begin
        fail($sformatf("slot %0d summed %0d pairs over %0d returns, expected %0d", s, force_sum[s],
                       return_count[s], (s < atoms) ? participation[s] : 0));
      end
    end

    rate = real'(pair_count) / real'(cycles);
    $display("throughput: %0.3f pairs per cycle (%0d pairs in %0d cycles, %0d tiles)", rate, pair_count, cycles,
             TILES);
    if (rate < min_rate) begin
      fail($sformatf("throughput %0.3f below %0.3f", rate, min_rate));
    end
  endtask

  // Run the test
  initial begin
    longint cycles;

    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case= given");
    end
    void'($value$plusargs("ready_stall=%d", ready_stall));
    void'($value$plusargs("bank_stall=%d", bank_stall));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("min_rate=%f", min_rate));
    void'($value$plusargs("timeout=%d", timeout));

    // Load the banks once reset has made the read enables known
    read_case();
    apply_reset();
    load_banks();
    repeat (4) @(posedge clk);
    #1;

    // Reset in mid-run, then start again in the first cycle out of reset
    if (reset_at > 0) begin
      $display("starting a run and resetting it after %0d cycles", reset_at);
      start_run();
      repeat (reset_at) @(posedge clk);
      apply_reset();
    end

    $display("starting the run");
    start_run();
    cycles = 1;
    while (!(seq_done && net_empty && (&tile_idle) && (bank_took == '0) && (ret_valid == '0))) begin
      @(posedge clk);
      #1;
      cycles++;
      if (cycles > timeout) begin
        fail($sformatf("run not finished after %0d cycles: seq_done %0b net_empty %0b idle %b", timeout, seq_done,
                       net_empty, tile_idle));
        break;
      end
    end
    $display("run finished after %0d cycles, %0d records", cycles, records_taken);
    check_run(cycles);

    if (errors == 0) begin
      $display("rse_seq_tb: PASS %s", case_file);
    end else begin
      $display("rse_seq_tb: FAIL %s, %0d errors", case_file, errors);
      $fatal(1, "rse_seq_tb failed");
    end
    $finish;
  end

endmodule
