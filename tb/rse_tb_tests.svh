// Engine testbench runs

    // Directed arithmetic
    static task automatic test_arith();
      traffic(10, 2, 10, 4);
      irq_enable = 1'b1;
      run_case("arith", 0, 1'b1, 2655);
      irq_enable = 1'b0;
      run_case("arith", 1, 1'b0, 2654);
      run_case("arith", 2, 1'b0, 2651);
      run_case("arith", 3, 1'b0, 2652);

      // Pairs at exact rounding ties and at the trailing-zero edges of the
      // sticky bits, where a rounding turned the wrong way shows in the forces
      run_case("ties", 0, 1'b1, 7212);
      run_case("ties", 1, 1'b0, 7216);
    endtask

    // Random gaps on the atom stream and long stalls on the force stream
    static task automatic test_stalls(input string name);
      longint loaded_cycles = -1;
      longint again_cycles = -1;
      if (name == "random") begin
        loaded_cycles = 3447;
        again_cycles = 3539;
      end else if (name == "sparse") begin
        loaded_cycles = 5115;
        again_cycles = 5120;
      end
      irq_enable = 1'b1;
      traffic(50, 8, 10, 100);
      run_case(name, 0, 1'b1, loaded_cycles);
      traffic(20, 3, 40, 4);
      run_case(name, 0, 1'b0, again_cycles);
    endtask

    // Full subdomain with cells of 0 to 32 atoms
    static task automatic test_sizes();
      int taken;
      traffic(5, 2, 5, 2);
      irq_enable = 1'b1;
      read_run("full", 0);
      read_atoms("full");
      load_atoms(0, SLOTS);
      reg_expect(REG_LOADED, SLOTS);

      // Offer a record beyond the last slot: it waits until the unload is over
      $display("record 2049 offered");
      taken = source_taken;
      source_queue.push_back(atom_mem[0]);
      wait_core(64);
      if (source_taken != taken || atom_in_ready !== 1'b0) begin
        fail("a record beyond slot 2047 was taken");
      end
      reg_expect(REG_LOADED, SLOTS);

      configure(1'b1);
      sink_arm(case_atoms);
      irq_seen = 1'b0;
      request_start();
      check_start(1'b1);
      if (source_taken != taken) begin
        fail("the waiting record was taken during the run");
      end
      expected_cycles = 61755;
      finish_case(1);
      if (source_taken != taken + 1) begin
        fail("the waiting record was not taken after the unload");
      end
    endtask

    // Largest cells last, batches of 16, 12 and 16 on a tile, home cells of
    // 3, 2 and 2 on a tile, and slot 0 returned at the final flush
    static task automatic test_tail();
      traffic(10, 2, 10, 2);
      irq_enable = 1'b1;
      run_case("tail", 0, 1'b1, 4196);
      run_case("generation", 0, 1'b1, 6260);
      run_case("owner", 0, 1'b1, 1224);
    endtask

    // Returns from many tiles to one slot
    static task automatic test_hotspot();
      traffic(0, 1, 0, 1);
      irq_enable = 1'b1;
      run_case("hub_small", 0, 1'b1, 1068);
      run_case("hub_star", 0, 1'b1, 1097);
      run_case("hub_all", 0, 1'b1, 4291);
    endtask

    // Sustained throughput
    static task automatic test_workload();
      real rate;
      traffic(0, 1, 0, 1);
      irq_enable = 1'b1;
      run_case("workload", 0, 1'b1, 57663);
      rate = real'(measured_pairs) / real'(measured_cycles);
      $display("FIGURE pairs_per_cycle %0.3f", rate);
      $display("FIGURE cycles %0d", measured_cycles);
      if (rate < 5.4) begin
        fail($sformatf("%0.3f pairs per cycle, the target is 5.4", rate));
      end
    endtask

    // Four-state check of the control outputs around resets and one run
    static task automatic test_xcheck();
      irq_enable = 1'b1;
      run_case("hub_star", 0, 1'b1);
      both_reset_pulse();
      wait_ready();
      core_reset_pulse();
      wait_ready();
      axi_reset_pulse();
      wait_core(64);
    endtask

    // Checks after a reset
    static task automatic expect_status(input logic [4:0] expected, input string when);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status !== {27'd0, expected}) begin
        fail($sformatf("STATUS %h %s, expected %h", status, when, expected));
      end
    endtask

    static task automatic expect_registers_clear();
      reg_expect(REG_CTRL, 0);
      reg_expect(REG_GRID, 0);
      reg_expect(REG_CUTOFF_SQ, 0);
      reg_expect(REG_ALPHA, 0);
      reg_expect(REG_EWALD_K, 0);
      for (int word = 0; word < 32; word++) begin
        reg_expect(REG_COUNT0 + 12'(4 * word), 0);
      end
    endtask

    // Wait until the unload of a run has ended without DONE
    static task automatic wait_quiet(input longint limit_cycles);
      logic [31:0] status;
      wait_status(32'h3, 32'h1, limit_cycles, status);
    endtask

    static task automatic wait_source(input int count);
      longint deadline;
      deadline = core_edge + 64 * count + 2 * SWEEP_CYCLES + 1000;
      while (source_queue.size() > 0 && core_edge < deadline) begin
        core_drive();
      end
      if (source_queue.size() > 0) begin
        fail($sformatf("load stalled with %0d records left", source_queue.size()));
      end
    endtask

    static task automatic wait_records(input int count);
      longint deadline;
      deadline = core_edge + run_allowance();
      while (sink_count < count && core_edge < deadline) begin
        core_drive();
      end
      if (sink_count < count) begin
        fail($sformatf("only %0d of %0d force records", sink_count, count));
      end
    endtask

    // Resets alone and together, in mid-traffic, at their minimum length
    static task automatic test_resets();
      logic [31:0] ctrl;
      irq_enable = 1'b1;
      traffic(30, 4, 20, 8);

      // Core reset during the load, with records and START offered in the
      // first cycle after it
      $display("core reset during the load");
      read_run("random", 0);
      read_atoms("random");
      configure();
      for (int slot = 0; slot < case_atoms; slot++) begin
        source_queue.push_back(atom_mem[slot]);
      end
      wait_core($urandom_range(150, 10));
      core_reset_assert();
      wait_core(RESET_SETTLE);
      source_clear();
      wait_core(RESET_CYCLES - RESET_SETTLE - 2);
      for (int slot = 0; slot < case_atoms; slot++) begin
        source_queue.push_back(atom_mem[slot]);
      end
      core_reset_release();
      $display("start in the first cycle after the core reset");
      request_start();
      check_start(1'b0, REFUSE_AXI_CYCLES, core_rise + RESET_SETTLE);
      expect_status(5'b01000, "after a start during the clear sweep");
      if (irq !== 1'b1) begin
        fail("irq low with ERROR set");
      end
      clear_status();
      reg_expect(REG_LOADED, 0);
      wait_source(case_atoms);
      reg_expect(REG_LOADED, case_atoms);
      run_case("random", 0, 1'b0);

      // Core reset during the run
      $display("core reset during the run");
      start_case("random", 0, 1'b0);
      wait_core($urandom_range(2800, 1000));
      core_reset_pulse();
      expect_status(5'b10000, "right after the core reset during a run");
      if (irq !== 1'b1) begin
        fail("irq low with ABORTED set");
      end
      reg_expect(REG_PAIRS, 0);
      reg_expect(REG_CYCLES, 0);
      reg_expect(REG_LOADED, 0);
      check_configuration();
      wait_ready();
      clear_status();

      // START written while the core is held in reset stays pending
      $display("start during the core reset");
      core_reset_assert();
      wait_core(RESET_SETTLE);
      sink_armed = 1'b0;
      source_clear();
      request_start();
      wait_core(2 * RESET_CYCLES);
      reg_read(REG_CTRL, ctrl);
      if (ctrl[START] !== 1'b1) begin
        fail($sformatf("CTRL %h with a start written during the core reset", ctrl));
      end
      expect_status(5'b00000, "with a start pending in the core reset");
      core_reset_release();
      check_start(1'b0, REFUSE_AXI_CYCLES, core_rise + RESET_SETTLE);
      wait_ready();
      expect_status(5'b01001, "after a start that waited through the core reset");
      clear_status();

      // Core reset during the unload
      $display("core reset during the unload");
      traffic(0, 1, 50, 10);
      start_case("hub_star", 0, 1'b1);
      wait_records(case_atoms / 3);
      core_reset_pulse();
      expect_status(5'b10000, "right after the core reset during the unload");
      wait_ready();
      clear_status();
      run_case("hub_star", 0, 1'b0);

      // AXI reset during the run
      $display("AXI reset during the run");
      traffic(20, 4, 30, 10);
      start_case("random", 0, 1'b1);
      wait_core($urandom_range(2800, 1000));
      axi_reset_pulse();
      expect_status(5'b00010, "right after the AXI reset during a run");
      expect_registers_clear();
      wait_quiet(run_allowance());
      if (sink_count != case_atoms) begin
        fail($sformatf("%0d of %0d records after an AXI reset during the run", sink_count, case_atoms));
      end
      expect_status(5'b00001, "after a run that an AXI reset crossed");
      reg_expect(REG_PAIRS, case_pairs);
      sink_armed = 1'b0;

      // AXI reset during the unload
      $display("AXI reset during the unload");
      traffic(0, 1, 50, 10);
      start_case("hub_star", 0, 1'b1);
      wait_records(case_atoms / 2);
      axi_reset_pulse();
      expect_status(5'b00010, "right after the AXI reset during the unload");
      wait_quiet(run_allowance());
      if (sink_count != case_atoms) begin
        fail($sformatf("%0d of %0d records after an AXI reset during the unload", sink_count, case_atoms));
      end
      expect_status(5'b00001, "after an unload that an AXI reset crossed");
      reg_expect(REG_PAIRS, case_pairs);
      sink_armed = 1'b0;

      // Both resets together during the run
      $display("both resets during the run");
      traffic(20, 4, 20, 10);
      start_case("random", 0, 1'b1);
      wait_core($urandom_range(2800, 1000));
      both_reset_pulse();
      wait_ready();
      expect_status(5'b00001, "after both resets");
      expect_registers_clear();
      reg_expect(REG_PAIRS, 0);
      reg_expect(REG_CYCLES, 0);
      reg_expect(REG_LOADED, 0);
      run_case("random", 0, 1'b0);

      // Core reset first and longer, AXI reset inside it, which drops the
      // start that the core reset holds
      $display("AXI reset inside a long core reset");
      traffic(10, 2, 10, 2);
      start_case("hub_star", 0, 1'b1);
      wait_core($urandom_range(300, 20));
      core_reset_assert();
      wait_core(RESET_SETTLE);
      sink_armed = 1'b0;
      source_clear();
      wait_core(2 * RESET_CYCLES);
      expect_status(5'b10000, "with the core in reset");
      clear_status();
      request_start();
      reg_read(REG_CTRL, ctrl);
      if (ctrl[START] !== 1'b1) begin
        fail($sformatf("CTRL %h with a start written during the core reset", ctrl));
      end
      axi_reset_pulse();
      reg_expect(REG_CTRL, 0);
      wait_core($urandom_range(20));
      core_reset_release();
      wait_ready();
      expect_status(5'b00001, "after both resets, the AXI reset inside");
      run_case("hub_star", 0, 1'b0);

      // AXI reset first, core reset inside it
      $display("core reset inside an AXI reset");
      start_case("hub_star", 0, 1'b0);
      wait_core($urandom_range(300, 20));
      axi_reset_assert();
      wait_core($urandom_range(8));
      core_reset_pulse();
      while (core_edge < axi_fall + 2 * RESET_CYCLES) begin
        core_drive();
      end
      wait_core($urandom_range(4));
      axi_reset_release();
      registers_at_reset();
      wait_ready();
      expect_status(5'b00001, "after both resets, the core reset inside");
      expect_registers_clear();

      // START as the first access after the AXI reset ends
      $display("start right after the AXI reset");
      axi_reset_pulse();
      request_start();
      check_start(1'b0);
      clear_status();
      run_case("hub_star", 0, 1'b0);
    endtask

    // Wait until offset edges after the one on which the START write takes effect
    static task automatic wait_write_edge(input int offset);
      while (write_edge == 0) begin
        core_drive();
      end
      wait_edge(write_edge + CORE_PER_AXI + offset);
    endtask

    // Resets that meet the start and done crossings, one offset at a time
    static task automatic test_crossing();
      logic [31:0] status;
      int refused = 0;
      int aborted = 0;
      int dropped = 0;
      int continued = 0;
      int done_kept = 0;
      int done_lost = 0;
      irq_enable = 1'b0;
      traffic(0, 1, 0, 1);
      run_case("pair", 0, 1'b1);

      // Core reset against the start request, before and after it is taken
      for (int offset = 0; offset < CORE_PER_AXI * START_AXI_CYCLES + 12; offset += 3) begin
        $display("core reset %0d cycles after START", offset);
        sink_arm(case_atoms);
        write_edge = 0;
        fork
          request_start();
          begin
            wait_write_edge(offset);
            core_reset_pulse();
          end
        join
        wait_ready();
        reg_read(REG_STATUS, status);
        if (status[4:0] === 5'b10001) begin
          aborted++;
        end else if (status[4:0] === 5'b01001) begin
          refused++;
        end else begin
          fail($sformatf("STATUS %h after a core reset %0d cycles after START", status, offset));
        end
        reg_expect(REG_CTRL, 0);
        clear_status();
      end
      $display("core reset sweep: %0d refused, %0d aborted", refused, aborted);
      if (refused == 0 || aborted == 0) begin
        fail("the core reset sweep did not reach both outcomes of a start");
      end
      run_case("pair", 0, 1'b0);

      // AXI reset against the start request, before and after the core takes it
      for (int offset = 0; offset < CORE_PER_AXI * START_AXI_CYCLES + 16; offset += 4) begin
        $display("AXI reset %0d cycles after START", offset);
        configure();
        sink_arm(case_atoms);
        write_edge = 0;
        fork
          request_start();
          begin
            wait_write_edge(offset);
            axi_reset_pulse();
          end
        join
        wait_quiet(run_allowance());
        wait_core(CORE_PER_AXI * START_AXI_CYCLES);
        wait_quiet(run_allowance());
        wait_core(CORE_PER_AXI * DONE_AXI_CYCLES);
        if (sink_count == 0) begin
          dropped++;
          $display("start dropped");
        end else if (sink_count == case_atoms) begin
          continued++;
          $display("start taken, run completed");
        end else begin
          fail($sformatf("%0d of %0d records after an AXI reset %0d cycles after START", sink_count,
                         case_atoms, offset));
        end
        expect_status(5'b00001, "after an AXI reset that met a start");
        reg_expect(REG_CTRL, 0);
        sink_armed = 1'b0;
      end
      $display("AXI reset sweep: %0d dropped, %0d taken", dropped, continued);
      if (dropped == 0 || continued == 0) begin
        fail("the AXI reset sweep did not reach both outcomes of a start");
      end
      run_case("pair", 0, 1'b0);

      // Core and AXI resets against the end of the unload
      sink_hold_last = 1'b1;
      for (int offset = -2; offset < CORE_PER_AXI * DONE_AXI_CYCLES + 2; offset++) begin
        for (int which = 0; which < 2; which++) begin
          if (which == 1 && offset % 2 != 0) begin
            continue;
          end
          $display("%s reset %0d cycles from the last record", which == 0 ? "core" : "AXI", offset);
          sink_release_edge = NEVER;
          start_case("pair", 0, 1'b0);
          while (!(sink_count == case_atoms - 1 && force_out_valid === 1'b1)) begin
            core_drive();
          end
          sink_release_edge = core_edge + 8;
          while (core_edge + 1 < sink_release_edge + offset) begin
            core_drive();
          end
          if (which == 0) begin
            core_reset_pulse();
            wait_ready();
            reg_read(REG_STATUS, status);
            if (status[4:0] === 5'b00101) begin
              done_kept++;
            end else if (status[4:0] === 5'b10001) begin
              done_lost++;
            end else begin
              fail($sformatf("STATUS %h after a core reset %0d cycles from the last record", status,
                             offset));
            end
            if (status[DONE] === 1'b1 && sink_count != case_atoms) begin
              fail("DONE set for an unload that lost records");
            end
          end else begin
            axi_reset_pulse();
            wait_quiet(run_allowance());
            expect_status(5'b00001, "after an AXI reset at the end of the unload");
            if (sink_count != case_atoms) begin
              fail("records lost to an AXI reset");
            end
          end
          sink_armed = 1'b0;
          load_watch_edge = NEVER;
          clear_status();
        end
      end
      sink_hold_last = 1'b0;
      $display("end of unload sweep: DONE %0d times, ABORTED %0d times", done_kept, done_lost);
      if (done_kept == 0 || done_lost == 0) begin
        fail("the core reset sweep at the end of the unload did not reach DONE and ABORTED");
      end
      run_case("pair", 0, 1'b0);
    endtask

    // Register block
    static task automatic test_axi();
      logic [31:0] data;
      logic [31:0] value;
      logic [1:0] response;
      logic [31:0] shadow [0:35];
      logic [31:0] previous;
      logic [1:0] read_response;
      logic [11:0] unmapped [7] = '{12'h02C, 12'h030, 12'h0FC, 12'h180, 12'h1FC, 12'h7FC, 12'hFFC};
      logic [11:0] address;
      logic [3:0] strobes;
      int index;
      int same_edge;
      longint earlier;

      // Reset values
      $display("reset values");
      expect_status(5'b00001, "after power-on");
      reg_expect(REG_CTRL, 0);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_TILES, TILE_COUNT);
      reg_expect(REG_PAIRS, 0);
      reg_expect(REG_CYCLES, 0);
      reg_expect(REG_LOADED, 0);
      expect_registers_clear();

      // Unused bits and read-only registers
      $display("widths and read-only registers");
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 32'h2);
      reg_write(REG_GRID, 32'hFFFF_FFFF);
      reg_expect(REG_GRID, 32'h000F_0F0F);
      reg_write(REG_CUTOFF_SQ, 32'hFFFF_FFFF);
      reg_expect(REG_CUTOFF_SQ, 32'hFFFF_FFFF);
      reg_write(REG_ALPHA, 32'hFFFF_FFFF);
      reg_expect(REG_ALPHA, 32'h0000_FFFF);
      reg_write(REG_EWALD_K, 32'hFFFF_FFFF);
      reg_expect(REG_EWALD_K, 32'h0000_FFFF);
      reg_write(REG_COUNT0 + 12'h07C, 32'hFFFF_FFFF);
      reg_expect(REG_COUNT0 + 12'h07C, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'h0000_0003);
      reg_write(REG_ID, 32'h0);
      reg_write(REG_TILES, 32'h0);
      reg_write(REG_PAIRS, 32'h1234);
      reg_write(REG_CYCLES, 32'h1234);
      reg_write(REG_LOADED, 32'h12);
      expect_status(5'b00001, "after writes to read-only bits");
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_TILES, TILE_COUNT);
      reg_expect(REG_PAIRS, 0);
      reg_expect(REG_CYCLES, 0);
      reg_expect(REG_LOADED, 0);

      // Addresses outside the map
      $display("addresses outside the map");
      foreach (unmapped[k]) begin
        reg_write(unmapped[k], 32'hA5A5_A5A5);
        reg_expect(unmapped[k], 0);
      end
      reg_expect(REG_GRID, 32'h000F_0F0F);
      reg_expect(REG_CTRL, 32'h2);

      // Byte strobes against a shadow of the read-write registers
      $display("byte strobes");
      reg_write(REG_CTRL, 0);
      for (int k = 0; k < 36; k++) begin
        shadow[k] = $urandom();
        if (k == 0) begin
          shadow[k] = shadow[k] & 32'h000F_0F0F;
        end else if (k == 2 || k == 3) begin
          shadow[k] = shadow[k] & 32'h0000_FFFF;
        end
      end
      for (int k = 0; k < 36; k++) begin
        reg_write(k < 4 ? REG_GRID + 12'(4 * k) : REG_COUNT0 + 12'(4 * (k - 4)), shadow[k]);
      end
      for (int trial = 0; trial < 60; trial++) begin
        index = $urandom_range(35);
        address = index < 4 ? REG_GRID + 12'(4 * index) : REG_COUNT0 + 12'(4 * (index - 4));
        value = $urandom();
        strobes = 4'($urandom());
        axi_write(address, value, strobes, response);
        if (response !== OKAY) begin
          fail($sformatf("strobed write of 0x%03h answered %b", address, response));
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (strobes[lane]) begin
            shadow[index][8 * lane +: 8] = value[8 * lane +: 8];
          end
        end
        if (index == 0) begin
          shadow[index] &= 32'h000F_0F0F;
        end else if (index == 2 || index == 3) begin
          shadow[index] &= 32'h0000_FFFF;
        end
        reg_expect(address, shadow[index]);
      end

      // Read and write of one register on the same edge
      $display("read and write on one edge");
      same_edge = 0;
      for (int trial = 0; trial < 24; trial++) begin
        index = $urandom_range(35);
        address = index < 4 ? REG_GRID + 12'(4 * index) : REG_COUNT0 + 12'(4 * (index - 4));
        value = $urandom();
        previous = shadow[index];
        fork
          axi_write(address, value, 4'hF, response, trial % 3);
          axi_read(address, data, read_response);
        join
        shadow[index] = value;
        if (index == 0) begin
          shadow[index] &= 32'h000F_0F0F;
        end else if (index == 2 || index == 3) begin
          shadow[index] &= 32'h0000_FFFF;
        end
        if (read_edge >= write_edge && data !== shadow[index]) begin
          fail($sformatf("read of 0x%03h on or after the write's edge returned %h, expected %h",
                         address, data, shadow[index]));
        end
        if (read_edge < write_edge && data !== previous) begin
          fail($sformatf("read of 0x%03h before the write's edge returned %h, expected %h",
                         address, data, previous));
        end
        if (read_edge == write_edge) begin
          same_edge++;
        end
      end
      $display("%0d of 24 reads met their write on one edge", same_edge);
      if (same_edge == 0) begin
        fail("no read met a write on one edge");
      end

      // W1C bits: only with their byte strobe
      $display("W1C strobes");
      read_run("hub_star", 0);
      read_atoms("hub_star");
      load_atoms(0, case_atoms);
      irq_enable = 1'b0;
      run_case("hub_star", 0, 1'b0);
      load_atoms(0, case_atoms);
      reg_write(REG_GRID, 0);
      request_start();
      check_start(1'b0);
      axi_write(REG_STATUS, STICKY, 4'hE, response);
      expect_status(5'b01001, "after a W1C write without its byte strobe");
      if (irq !== 1'b0) begin
        fail("irq high with IRQ_EN clear");
      end
      reg_write(REG_CTRL, 32'h2);
      if (irq !== 1'b1) begin
        fail("irq low with IRQ_EN and ERROR set");
      end
      clear_status();
      if (irq !== 1'b0) begin
        fail("irq high after ERROR was cleared");
      end
      reg_write(REG_CTRL, 0);

      // Refused configurations
      $display("refused configurations");
      begin
        logic [31:0] words [0:1023];
        int count;
        for (int k = 0; k < 1024; k++) begin
          words[k] = '1;
        end
        $readmemh("tests/cases/refusals/configs.hex", words);
        count = words[0];
        if (count < 1 || count > 30 || words[1 + 33 * count] !== CASE_MARK) begin
          fail("cannot read tests/cases/refusals/configs.hex");
          count = 0;
        end
        for (int config_number = 0; config_number < count; config_number++) begin
          set_register(REG_GRID, words[1 + 33 * config_number]);
          for (int word = 0; word < 32; word++) begin
            set_register(REG_COUNT0 + 12'(4 * word), words[2 + 33 * config_number + word]);
          end
          request_start();
          check_start(1'b0);
          expect_status(5'b01001, $sformatf("after refused configuration %0d", config_number));
          reg_expect(REG_LOADED, case_atoms);
          reg_expect(REG_PAIRS, case_pairs);
          clear_status();
        end
      end

      // Start and configuration writes during a run
      $display("writes during a run");
      run_case("hub_star", 0, 1'b0);
      read_run("hub_all", 0);
      read_atoms("hub_all");
      load_atoms(0, case_atoms);
      configure();
      sink_arm(case_atoms);
      irq_seen = 1'b0;
      request_start();
      earlier = start_edge;
      reg_write(REG_GRID, 32'h0003_0303, SLVERR);
      reg_write(REG_CUTOFF_SQ, 32'h1, SLVERR);
      reg_write(REG_ALPHA, 32'h2, SLVERR);
      reg_write(REG_EWALD_K, 32'h3, SLVERR);
      reg_write(REG_COUNT0 + 12'h01C, 32'h0101_0101, SLVERR);
      check_configuration();
      reg_expect(REG_CTRL, 0);
      expect_status(5'b00010, "during a run");
      request_start();
      check_start(1'b0, REFUSE_AXI_CYCLES);
      reg_read(REG_STATUS, data);
      if (data[BUSY] !== 1'b1) begin
        fail($sformatf("STATUS %h after a start during a run", data));
      end

      // Go on checking the run from its own START write
      start_edge = earlier;
      load_watch_edge = start_edge + CORE_PER_AXI * LOAD_STOP_AXI_CYCLES;
      reg_write(REG_STATUS, 32'h1 << ERROR);
      irq_enable = 1'b1;
      reg_write(REG_CTRL, 32'h2);
      finish_case();

      // Two START writes back to back give one run
      $display("two starts back to back");
      irq_enable = 1'b0;
      sink_arm(case_atoms);
      irq_seen = 1'b0;
      request_start();
      earlier = start_edge;
      reg_read(REG_CTRL, data);
      if (data[START] !== 1'b1) begin
        fail("the first START was settled before the second could be written");
      end
      request_start();
      start_edge = earlier;
      load_watch_edge = start_edge + CORE_PER_AXI * LOAD_STOP_AXI_CYCLES;
      check_start(1'b1);
      wait_edge(earlier + 2 * CORE_PER_AXI * START_AXI_CYCLES);
      reg_read(REG_STATUS, data);
      if (data[BUSY] !== 1'b1 || data[ERROR] !== 1'b0) begin
        fail($sformatf("STATUS %h after two starts, expected one run and no ERROR", data));
      end
      finish_case();

      // PAIRS and CYCLES hold until the next start
      $display("counters hold");
      earlier = measured_cycles;
      wait_core(500);
      reg_expect(REG_PAIRS, case_pairs);
      reg_expect(REG_CYCLES, earlier);

      // START while atoms load: every slot already holds the same record
      $display("start during the load");
      traffic(60, 6, 0, 1);
      for (int slot = 0; slot < case_atoms; slot++) begin
        source_queue.push_back(atom_mem[slot]);
      end
      earlier = source_taken;
      wait_core($urandom_range(60, 10));
      sink_arm(case_atoms);
      irq_seen = 1'b0;
      request_start();
      check_start(1'b1);
      index = source_taken - earlier;
      wait_done(run_allowance());
      while (source_queue.size() > 0) begin
        core_drive();
      end
      wait_core(8);
      reg_expect(REG_LOADED, case_atoms - index);
      reg_expect(REG_PAIRS, case_pairs);
      acknowledge_done();
      sink_armed = 1'b0;
      traffic(0, 1, 0, 1);

      // A run of no atoms
      $display("empty run");
      case_label = "empty grid";
      reg_write(REG_GRID, 32'h0003_0303);
      for (int word = 0; word < 32; word++) begin
        reg_write(REG_COUNT0 + 12'(4 * word), 0);
      end
      sink_arm(0);
      request_start();
      wait_status(32'h1F, 32'h5, 2000, data);
      reg_expect(REG_PAIRS, 0);
      acknowledge_done();
      sink_armed = 1'b0;
    endtask

    // Judge one W1C trial against the edge on which irq showed the bit set
    static task automatic judge_w1c(input int flag, input string name, input longint effect,
                                    inout int same_edge);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      $display("W1C of %s on edge %0d, set on edge %0d, %s reads %b", name, effect, irq_rise_edge, name,
               status[flag]);
      if (!irq_seen) begin
        fail($sformatf("%s never seen on irq", name));
      end else if (effect == irq_rise_edge) begin
        same_edge++;
        if (status[flag] !== 1'b1) begin
          fail($sformatf("a W1C write on the edge that sets %s cleared it", name));
        end
      end else if (effect < irq_rise_edge && status[flag] !== 1'b1) begin
        fail($sformatf("%s lost to a W1C write before it was set", name));
      end else if (effect > irq_rise_edge && status[flag] !== 1'b0) begin
        fail($sformatf("a W1C write after %s was set did not clear it", name));
      end
      clear_status();
      if (irq !== 1'b0) begin
        fail("irq high after every STATUS flag was cleared");
      end
    endtask

    static task automatic report_w1c(input string name, input int same_edge);
      $display("%0d W1C writes met the setting of %s", same_edge, name);
      if (same_edge == 0) begin
        fail($sformatf("no W1C write met the setting of %s", name));
      end
    endtask

    // W1C writes against the setting of DONE, ERROR and ABORTED, and a START
    // against the refusal of the previous one. In each sweep the first trial
    // measures the delay from the event to the flag, and the others aim their
    // write at two AXI cycles before to two after it.
    static task automatic test_collisions();
      logic [1:0] response;
      logic [31:0] ctrl;
      longint delay = 0;
      longint effect;
      longint first;
      longint settle;
      longint fall;
      int same_edge;
      irq_enable = 1'b1;
      traffic(0, 1, 0, 1);
      run_case("pair", 0, 1'b1);

      // DONE, set after the last record is taken
      $display("W1C against the setting of DONE");
      same_edge = 0;
      sink_hold_last = 1'b1;
      for (int trial = 0; trial < 6; trial++) begin
        sink_release_edge = NEVER;
        start_case("pair", 0, 1'b0);
        while (!(sink_count == case_atoms - 1 && force_out_valid === 1'b1)) begin
          core_drive();
        end
        sink_release_edge = axi_edge_by(core_edge + 9);
        if (trial == 0) begin
          wait_edge(sink_release_edge + CORE_PER_AXI * DONE_AXI_CYCLES + 4);
          delay = irq_rise_edge - sink_release_edge;
          $display("DONE follows the last record by %0d cycles", delay);
          wait_done(run_allowance());
          check_finished();
          acknowledge_done();
        end else begin
          write_on_edge(sink_release_edge + delay + CORE_PER_AXI * (trial - 3), REG_STATUS,
                        32'h1 << DONE, response);
          effect = write_edge + CORE_PER_AXI;
          wait_edge(sink_release_edge + CORE_PER_AXI * DONE_AXI_CYCLES + 2 * CORE_PER_AXI);
          wait_edge(effect + 2);
          judge_w1c(DONE, "DONE", effect, same_edge);
          if (sink_count != case_atoms) begin
            fail($sformatf("%0d force records, expected %0d", sink_count, case_atoms));
          end
          reg_expect(REG_PAIRS, case_pairs);
        end
        sink_armed = 1'b0;
        load_watch_edge = NEVER;
        wait_ready();
      end
      sink_hold_last = 1'b0;
      report_w1c("DONE", same_edge);

      // ERROR, set when a ready core refuses an invalid configuration
      $display("W1C against the setting of ERROR");
      same_edge = 0;
      reg_write(REG_GRID, 0);
      for (int trial = 0; trial < 6; trial++) begin
        irq_seen = 1'b0;
        request_start();
        if (trial == 0) begin
          check_start(1'b0);
          delay = irq_rise_edge - start_edge;
          $display("ERROR follows the START write by %0d cycles", delay);
          clear_status();
        end else begin
          write_on_edge(start_edge + delay + CORE_PER_AXI * (trial - 3), REG_STATUS, 32'h1 << ERROR,
                        response);
          effect = write_edge + CORE_PER_AXI;
          wait_edge(start_edge + CORE_PER_AXI * START_AXI_CYCLES);
          wait_edge(effect + 2);
          judge_w1c(ERROR, "ERROR", effect, same_edge);
        end
      end
      report_w1c("ERROR", same_edge);

      // START that takes effect on the edge on which the previous one is
      // refused, taken as the edge that sets ERROR. CTRL is read one AXI cycle
      // after the later of the two edges, where a joined request has cleared
      // and a new one is still being checked.
      $display("START against the refusal of the previous one");
      same_edge = 0;
      for (int trial = 0; trial < 4; trial++) begin
        irq_seen = 1'b0;
        request_start();
        first = start_edge;
        effect = first + delay + CORE_PER_AXI * (trial - 2);
        settle = (effect > first + delay ? effect : first + delay) + CORE_PER_AXI;
        fork
          write_on_edge(effect, REG_CTRL, {30'd0, irq_enable, 1'b1}, response);
          read_state(settle, REG_CTRL, ctrl);
        join
        if (write_edge + CORE_PER_AXI != effect) begin
          fail($sformatf("START write took effect on edge %0d, not %0d, so the trial is not judged",
                         write_edge + CORE_PER_AXI, effect));
        end else if (!irq_seen || irq_rise_edge != first + delay) begin
          fail($sformatf("the refusal moved from %0d to %0d cycles, so the trial is not judged", delay,
                         irq_rise_edge - first));
        end else begin
          if (effect == irq_rise_edge) begin
            same_edge++;
          end
          if (ctrl[START] !== (effect >= irq_rise_edge)) begin
            fail($sformatf("START reads %b after a START write %0d cycles from the refusal",
                           ctrl[START], effect - irq_rise_edge));
          end
        end
        $display("START write %0d cycles from the refusal, START reads %b", effect - first - delay,
                 ctrl[START]);
        while (ctrl[START] !== 1'b0 && core_edge < first + 4000) begin
          reg_read(REG_CTRL, ctrl);
        end
        expect_status(5'b01001, "after two refused requests");
        clear_status();
      end
      $display("%0d START writes met the refusal of the previous one", same_edge);
      if (same_edge == 0) begin
        fail("no START write met the refusal of the previous one");
      end
      reg_write(REG_GRID, case_grid);

      // ABORTED, set when a core reset ends a run
      $display("W1C against the setting of ABORTED");
      same_edge = 0;
      for (int trial = 0; trial < 6; trial++) begin
        start_case("pair", 0, 1'b0);

        // Reset the core at the same AXI phase in every trial, late enough for
        // the write to be aimed ahead of it
        axi_drive();
        fall = core_edge + 11;
        effect = NEVER;
        fork
          begin
            wait_core(10);
            core_sample();
            core_reset_pulse();
          end
          if (trial > 0) begin
            write_on_edge(fall + delay + CORE_PER_AXI * (trial - 3), REG_STATUS, 32'h1 << ABORTED,
                          response);
            effect = write_edge + CORE_PER_AXI;
          end
        join
        if (core_fall != fall) begin
          fail($sformatf("core reset pin fell after edge %0d, not %0d", core_fall, fall));
        end
        wait_edge(core_fall + 2 * RESET_CYCLES);
        if (trial == 0) begin
          delay = irq_rise_edge - core_fall;
          $display("ABORTED follows the core reset by %0d cycles", delay);
          expect_status(5'b10000, "after a core reset during the run");
          clear_status();
        end else begin
          wait_edge(effect + 2);
          judge_w1c(ABORTED, "ABORTED", effect, same_edge);
        end
        wait_ready();
      end
      report_w1c("ABORTED", same_edge);
    endtask
