// Register block and run control testbench

`timescale 1ps / 1ps

module rse_axi_regs_tb;

  localparam int TILES = rse_pkg::TILES;

  // Clocks with axi_clk rising on every other clk edge
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever #355 clk = ~clk;
  end

  initial begin
    #355 axi_clk = 1'b1;
    forever #710 axi_clk = ~axi_clk;
  end

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic core_rst_n;
  logic axi_core_rst_n;

  rse_reset_sync u_core_reset_sync (.clk(clk), .raw_rst_n(rst_n), .rst_n(core_rst_n));
  rse_reset_sync u_axi_reset_sync (.clk(axi_clk), .raw_rst_n(axi_rst_n), .rst_n(axi_core_rst_n));

  // AXI4-Lite master side
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  // Core side stubs
  logic          start_req;
  logic          start_ack;
  logic          start_taken;
  logic          core_ready;
  logic          core_busy;
  logic          done_req;
  logic          done_ack;
  logic [3:0]    cfg_nx;
  logic [3:0]    cfg_ny;
  logic [3:0]    cfg_nz;
  logic [31:0]   cfg_cutoff_sq;
  logic [15:0]   cfg_alpha;
  logic [15:0]   cfg_ewald_k;
  logic [1023:0] cfg_counts;
  logic [31:0]   pairs;
  logic [31:0]   cycles;
  logic          run_start;
  logic [3:0]    run_nx;
  logic [3:0]    run_ny;
  logic [3:0]    run_nz;
  logic [767:0]  run_counts;
  logic [31:0]   run_cutoff_sq;
  logic [15:0]   run_alpha;
  logic [15:0]   run_ewald_k;
  logic          returns_enable;
  logic          load_enable;
  logic          clear_valid;
  logic [7:0]    clear_addr;
  logic          unload_start;
  logic [11:0]   unload_total;
  logic          unload_done = 1'b0;
  logic          work_done = 1'b0;
  logic [31:0]   pair_count = '0;

  // Clear the pair count on run_start, as the sequencer does
  always @(posedge clk) begin
    if (run_start) begin
      pair_count <= '0;
    end
  end

  rse_axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .rst_n         (axi_core_rst_n),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .irq           (irq),
    .start_req     (start_req),
    .start_ack     (start_ack),
    .start_taken   (start_taken),
    .core_ready    (core_ready),
    .core_busy     (core_busy),
    .done_req      (done_req),
    .done_ack      (done_ack),
    .cfg_nx        (cfg_nx),
    .cfg_ny        (cfg_ny),
    .cfg_nz        (cfg_nz),
    .cfg_cutoff_sq (cfg_cutoff_sq),
    .cfg_alpha     (cfg_alpha),
    .cfg_ewald_k   (cfg_ewald_k),
    .cfg_counts    (cfg_counts),
    .pairs         (pairs),
    .cycles        (cycles),
    .loaded        (12'd37)
  );

  rse_core_ctrl u_core_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (1'b0),
    .start_req      (start_req),
    .start_ack      (start_ack),
    .start_taken    (start_taken),
    .ready          (core_ready),
    .busy           (core_busy),
    .done_req       (done_req),
    .done_ack       (done_ack),
    .cfg_nx         (cfg_nx),
    .cfg_ny         (cfg_ny),
    .cfg_nz         (cfg_nz),
    .cfg_cutoff_sq  (cfg_cutoff_sq),
    .cfg_alpha      (cfg_alpha),
    .cfg_ewald_k    (cfg_ewald_k),
    .cfg_counts     (cfg_counts),
    .run_start      (run_start),
    .run_nx         (run_nx),
    .run_ny         (run_ny),
    .run_nz         (run_nz),
    .run_counts     (run_counts),
    .run_cutoff_sq  (run_cutoff_sq),
    .run_alpha      (run_alpha),
    .run_ewald_k    (run_ewald_k),
    .returns_enable (returns_enable),
    .seq_done       (work_done),
    .net_empty      (work_done),
    .tile_idle      ({TILES{work_done}}),
    .bank_idle      ({8{work_done}}),
    .pair_count     (pair_count),
    .pairs          (pairs),
    .cycles         (cycles),
    .load_enable    (load_enable),
    .clear_valid    (clear_valid),
    .clear_addr     (clear_addr),
    .unload_start   (unload_start),
    .unload_total   (unload_total),
    .unload_done    (unload_done)
  );

  // Unload stub: finish a fixed time after the unload starts, unless the
  // test times the finish itself
  bit unload_by_hand = 1'b0;
  bit unload_started = 1'b0;

  always @(posedge clk) begin
    if (unload_start) begin
      unload_started = 1'b1;
    end
    if (unload_start && !unload_by_hand) begin
      repeat (20) @(posedge clk);
      #1 unload_done = 1'b1;
      @(posedge clk);
      #1 unload_done = 1'b0;
    end
  end

  int errors = 0;

  // Cycles from run_start to unload_start, for CYCLES
  int cycle_count = 0;
  int run_begin = 0;
  int run_end = 0;

  always @(posedge clk) begin
    cycle_count++;
    if (run_start) run_begin = cycle_count;
    if (unload_start) run_end = cycle_count;
  end

  // Count the edges of both clocks. After an edge and #1, axi_edge is the
  // number of that edge, and the monitors below see the number of the edge
  // that they sample as axi_edge + 1.
  longint axi_edge = 0;
  longint core_edge = 0;

  always @(posedge axi_clk) begin
    axi_edge <= axi_edge + 1;
  end

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
  end

  // Note the edge on which each sticky bit is set
  longint done_set_edge = 0;
  longint error_set_edge = 0;
  longint aborted_set_edge = 0;

  always @(posedge axi_clk) begin
    if (axi_core_rst_n) begin
      if (u_axi_regs.done_event) done_set_edge = axi_edge + 1;
      if (u_axi_regs.start_result && !start_taken) error_set_edge = axi_edge + 1;
      if (u_axi_regs.abort_event) aborted_set_edge = axi_edge + 1;
    end
  end

  // Measure each start request from the edge on which its write takes effect
  // to the edge on which START clears. A request that meets a core reset is
  // measured from the first edge after the reset pin rises.
  localparam int START_LIMIT = 24;

  string  start_case = "idle";
  string  request_case;
  bit     request_open = 1'b0;
  bit     request_in_reset = 1'b0;
  longint request_edge;
  longint request_core_edge;
  int     take_cycles;
  int     latency_min [string];
  int     latency_max [string];
  int     take_min = 1000;
  int     take_max = 0;
  bit     taken_seen = 1'b0;
  int     last_latency;

  always @(posedge axi_clk) begin
    if (!axi_core_rst_n) begin
      request_open = 1'b0;
    end else begin
      if (request_open && !rst_n) begin
        request_in_reset = 1'b1;
      end else if (request_open && request_in_reset) begin
        request_in_reset = 1'b0;
        request_edge = axi_edge + 1;
        request_case = "pending across a core reset";
      end
      if (u_axi_regs.start_result && request_open) begin
        last_latency = int'(axi_edge + 1 - request_edge);
        if (!latency_min.exists(request_case) || last_latency < latency_min[request_case]) begin
          latency_min[request_case] = last_latency;
        end
        if (!latency_max.exists(request_case) || last_latency > latency_max[request_case]) begin
          latency_max[request_case] = last_latency;
        end
        if (last_latency > START_LIMIT) begin
          $error("start (%s) settled %0d AXI cycles after its write", request_case, last_latency);
          errors++;
        end
        taken_seen = start_taken;
        request_open = 1'b0;
      end
      if (u_axi_regs.ctrl_write && u_axi_regs.w_strb[0] && u_axi_regs.w_data[0] && !request_open) begin
        request_open = 1'b1;
        request_case = start_case;
        request_in_reset = 1'b0;
        request_edge = axi_edge + 1;
        request_core_edge = core_edge + 1;
      end
    end
  end

  // Note the core cycles from the START write to the take
  always @(posedge clk) begin
    if (u_core_ctrl.take) begin
      take_cycles = int'(core_edge + 1 - request_core_edge);
      if (take_cycles < take_min) take_min = take_cycles;
      if (take_cycles > take_max) take_max = take_cycles;
    end
  end

  // Check that PAIRS only copies counts of the run in progress. The count
  // offered in the cycle of run_start still belongs to the last run.
  bit pair_values [logic [31:0]];

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1 || u_core_ctrl.take) begin
      pair_values.delete();
      pair_values[32'd0] = 1'b1;
    end else begin
      if (!pair_values.exists(pairs)) begin
        $error("PAIRS %0d is no count of the current run", pairs);
        errors++;
      end
      if (!run_start) begin
        pair_values[pair_count] = 1'b1;
      end
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $error("%s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  // Handshakes are judged at the falling edge, before the rising edge takes them
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp);
    logic aw_taken;
    logic w_taken;
    @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    bready = 1'b1;
    while (awvalid || wvalid) begin
      @(negedge axi_clk);
      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      @(posedge axi_clk);
      #1;
      if (aw_taken) awvalid = 1'b0;
      if (w_taken) wvalid = 1'b0;
    end
    do begin
      @(negedge axi_clk);
    end while (!bvalid);
    resp = bresp;
    @(posedge axi_clk);
    #1 bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge axi_clk);
    #1;
    arvalid = 1'b1;
    araddr = addr;
    rready = 1'b1;
    do begin
      @(negedge axi_clk);
    end while (!arready);
    @(posedge axi_clk);
    #1 arvalid = 1'b0;
    do begin
      @(negedge axi_clk);
    end while (!rvalid);
    data = rdata;
    @(posedge axi_clk);
    #1 rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    check($sformatf("write %h response", addr), 32'(resp), 32'd0);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    axi_read(addr, data);
    check($sformatf("read %h", addr), data, want);
  endtask

  // Wait for START to settle and return STATUS
  task automatic wait_start(output logic [31:0] status);
    logic [31:0] control;
    int polls = 0;
    do begin
      axi_read(12'h000, control);
      polls++;
    end while (control[0] && polls < 200);
    check("start settles", 32'(control[0]), 32'd0);
    axi_read(12'h004, status);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      axi_read(12'h004, status);
      polls++;
    end while (!status[0] && polls < 400);
    check("ready", 32'(status[0]), 32'd1);
  endtask

  // Write so that the write takes effect on AXI edge effect_edge. Address
  // and data are accepted together on the edge before.
  task automatic write_on_edge(input logic [11:0] addr, input logic [31:0] data, input longint effect_edge,
                               output logic [1:0] resp);
    if (axi_edge > effect_edge - 2) begin
      $error("write of %h cannot take effect on edge %0d, edge %0d has passed", addr, effect_edge, axi_edge);
      errors++;
    end
    while (axi_edge < effect_edge - 2) begin
      @(posedge axi_clk);
      #1;
    end
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    bready = 1'b1;
    @(negedge axi_clk);
    check($sformatf("timed write %h accepted", addr), 32'({awready, wready}), 32'b11);
    @(posedge axi_clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    check("no response before the write takes effect", 32'(bvalid), 32'd0);
    @(posedge axi_clk);
    #1;
    check("response on the edge of the write", 32'(bvalid), 32'd1);
    check("write edge", 32'(axi_edge), 32'(effect_edge));
    resp = bresp;
    @(posedge axi_clk);
    #1 bready = 1'b0;
  endtask

  // Race a write of EWALD_K against a read whose address is taken read_offset
  // edges from the last write handshake
  task automatic write_read_race(input int address_delay, input int data_delay, input int read_offset,
                                 input logic [31:0] old_value, input logic [31:0] new_value);
    int          last;
    int          read_cycle;
    longint      base;
    bit          write_seen;
    bit          read_seen;
    logic [31:0] value;
    last = (address_delay > data_delay) ? address_delay : data_delay;
    read_cycle = 1 + last + read_offset;
    write_seen = 1'b0;
    read_seen = 1'b0;
    @(posedge axi_clk);
    #1;
    base = axi_edge;
    awaddr = 12'h01C;
    araddr = 12'h01C;
    wdata = new_value;
    wstrb = 4'hF;
    bready = 1'b1;
    rready = 1'b1;
    for (int k = 0; k <= last + 8; k++) begin
      awvalid = (k == 1 + address_delay);
      wvalid = (k == 1 + data_delay);
      arvalid = (k == read_cycle);
      @(negedge axi_clk);
      if ((awvalid && !awready) || (wvalid && !wready) || (arvalid && !arready)) begin
        $error("write-read race: a handshake was refused in cycle %0d", k);
        errors++;
      end
      @(posedge axi_clk);
      #1;
      if (bvalid && !write_seen) begin
        write_seen = 1'b1;
        check("write takes effect after its last handshake", 32'(axi_edge - base), 32'(last + 3));
        check("register on the edge of bvalid", 32'(cfg_ewald_k), new_value);
      end else if (!write_seen) begin
        check("register before bvalid", 32'(cfg_ewald_k), old_value);
      end
      if (rvalid && !read_seen) begin
        read_seen = 1'b1;
        value = rdata;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    check("write seen", 32'(write_seen), 32'd1);
    check("read seen", 32'(read_seen), 32'd1);
    check($sformatf("read %0d cycles from the last write handshake", read_offset), value,
          (read_offset < 0) ? old_value : new_value);
  endtask

  task automatic load_grid(input int nx, input int ny, input int nz, input int count);
    write_ok(12'h010, 32'(nx) | (32'(ny) << 8) | (32'(nz) << 16));
    for (int w = 0; w < 32; w++) begin
      write_ok(12'h100 + 12'(4 * w), {4{8'(count)}});
    end
  endtask

  localparam int DONE = 2;
  localparam int ERROR = 3;
  localparam int ABORTED = 4;

  // Start a run with a valid grid and check that it is taken
  task automatic start_valid_run(input string label);
    logic [31:0] status;
    load_grid(3, 3, 3, 1);
    start_case = "taken";
    write_ok(12'h000, 32'h3);
    wait_start(status);
    check({label, " taken"}, status & 32'h1F, 32'h02);
  endtask

  // Let the run end and clear DONE
  task automatic finish_run();
    logic [31:0] status;
    int polls = 0;
    work_done = 1'b1;
    do begin
      axi_read(12'h004, status);
      polls++;
    end while (!status[DONE] && polls < 100);
    check("run done", status & 32'h17, 32'h05);
    write_ok(12'h004, 32'h04);
    work_done = 1'b0;
  endtask

  // Pulse the core reset pin for 16 core cycles from the next AXI edge
  task automatic core_reset_pulse();
    @(posedge axi_clk);
    #1 rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  // Race a W1C write of DONE against the DONE event, which is set on the
  // clear edge plus offset. The finish of the unload is timed by hand, so that
  // the core's done request is first seen on that edge.
  task automatic done_race(input int offset);
    logic [1:0]  resp;
    logic [31:0] status;
    longint      clear_edge;
    longint      set_edge;
    start_valid_run("DONE race run");
    unload_by_hand = 1'b1;
    unload_started = 1'b0;
    work_done = 1'b1;
    wait (unload_started);
    @(posedge axi_clk);
    #1;
    clear_edge = axi_edge + 4;
    set_edge = clear_edge + offset;
    fork
      write_on_edge(12'h004, 32'h1 << DONE, clear_edge, resp);
      begin
        while (axi_edge < set_edge - 1) begin
          @(posedge axi_clk);
          #1;
        end
        unload_done = 1'b1;
        @(posedge clk);
        #1 unload_done = 1'b0;
      end
    join
    check("DONE set on the planned edge", 32'(done_set_edge), 32'(set_edge));
    axi_read(12'h004, status);
    check($sformatf("DONE set %0d edges from its W1C", offset), 32'(status[DONE]), 32'(offset >= 0));
    write_ok(12'h004, 32'h1 << DONE);
    unload_by_hand = 1'b0;
    work_done = 1'b0;
  endtask

  // Race a W1C write of ERROR against a refusal after the check, which sets
  // ERROR a fixed number of edges (settle) after the START write
  task automatic error_race(input int offset, input int settle);
    logic [1:0]  resp;
    logic [31:0] status;
    longint      start_edge;
    load_grid(2, 3, 3, 1);
    @(posedge axi_clk);
    #1;
    start_edge = axi_edge + 3;
    start_case = "refused after the check";
    write_on_edge(12'h000, 32'h1, start_edge, resp);
    write_on_edge(12'h004, 32'h1 << ERROR, start_edge + settle - offset, resp);
    repeat (4) @(posedge axi_clk);
    check("ERROR set on the planned edge", 32'(error_set_edge), 32'(start_edge + settle));
    axi_read(12'h004, status);
    check($sformatf("ERROR set %0d edges from its W1C", offset), 32'(status[ERROR]), 32'(offset >= 0));
    write_ok(12'h004, 32'h1 << ERROR);
  endtask

  // Race a W1C write of ABORTED against a core reset during a run, which
  // sets ABORTED a fixed number of edges (settle) after the reset pin falls
  task automatic abort_race(input int offset, input int settle);
    logic [1:0]  resp;
    logic [31:0] status;
    longint      pin_edge;
    longint      set_edge;
    start_valid_run("ABORTED race run");
    @(posedge axi_clk);
    #1;
    pin_edge = axi_edge + 2;
    set_edge = pin_edge + settle;
    fork
      begin
        while (axi_edge < pin_edge) begin
          @(posedge axi_clk);
          #1;
        end
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      write_on_edge(12'h004, 32'h1 << ABORTED, set_edge - offset, resp);
    join
    check("ABORTED set on the planned edge", 32'(aborted_set_edge), 32'(set_edge));
    axi_read(12'h004, status);
    check($sformatf("ABORTED set %0d edges from its W1C", offset), 32'(status[ABORTED]), 32'(offset >= 0));
    write_ok(12'h004, 32'h1 << ABORTED);
    wait_ready();
  endtask

  logic [31:0] status;
  logic [31:0] data;
  logic [1:0]  resp;
  longint      edge_mark;
  int          settle;
  int          idle_offset;
  int          error_count;
  int          aborted_count;

  initial begin
    $display("rse_axi_regs_tb: reset");
    repeat (20) @(posedge clk);
    #1 axi_rst_n = 1'b1;

    // Start during the clear sweep is refused, even with a valid grid
    $display("rse_axi_regs_tb: start during the clear sweep");
    load_grid(3, 3, 3, 2);
    @(posedge clk);
    #1 rst_n = 1'b1;
    start_case = "refused in the clear sweep";
    write_ok(12'h000, 32'h1);
    wait_start(status);
    check("sweep start refused", status & 32'h1E, 32'h08);
    write_ok(12'h004, 32'h08);
    read_expect(12'h004, 32'h0);

    // Fixed and read-write registers
    $display("rse_axi_regs_tb: register access");
    read_expect(12'h008, 32'h5253_4501);
    read_expect(12'h00C, 32'(TILES));
    read_expect(12'h028, 32'd37);
    write_ok(12'h014, 32'hFFFF_FFFF);
    axi_write(12'h014, 32'h1234_5678, 4'b0101, resp);
    read_expect(12'h014, 32'hFF34_FF78);
    write_ok(12'h018, 32'hABCD_1234);
    read_expect(12'h018, 32'h0000_1234);
    read_expect(12'h200, 32'h0);
    write_ok(12'h200, 32'hFFFF_FFFF);
    read_expect(12'h200, 32'h0);

    // Read and write in one cycle: the read returns the new value
    $display("rse_axi_regs_tb: read and write in one cycle");
    @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = 12'h01C;
    wvalid = 1'b1;
    wdata = 32'h0000_5A5A;
    wstrb = 4'hF;
    bready = 1'b1;
    arvalid = 1'b1;
    araddr = 12'h01C;
    rready = 1'b1;
    @(negedge axi_clk);
    check("same cycle handshakes", {awready, wready, arready}, 3'b111);
    @(posedge axi_clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    do begin
      @(negedge axi_clk);
    end while (!rvalid);
    check("read after write", rdata, 32'h0000_5A5A);
    @(posedge axi_clk);
    #1;
    bready = 1'b0;
    rready = 1'b0;

    // Invalid configurations are refused
    $display("rse_axi_regs_tb: start refusal");
    wait_ready();
    start_case = "refused after the check";
    load_grid(2, 3, 3, 1);
    write_ok(12'h000, 32'h1);
    wait_start(status);
    check("grid 2 refused", status & 32'h1E, 32'h08);
    write_ok(12'h004, 32'h08);
    load_grid(8, 8, 3, 1);
    write_ok(12'h000, 32'h1);
    wait_start(status);
    check("192 cells refused", status & 32'h1E, 32'h08);
    write_ok(12'h004, 32'h08);
    load_grid(8, 4, 4, 17);
    write_ok(12'h000, 32'h1);
    wait_start(status);
    check("2176 atoms refused", status & 32'h1E, 32'h08);
    write_ok(12'h004, 32'h08);
    load_grid(3, 3, 3, 1);
    write_ok(12'h118, 32'h0021_0101);
    write_ok(12'h000, 32'h1);
    wait_start(status);
    check("count 33 refused", status & 32'h1E, 32'h08);
    write_ok(12'h004, 32'h08);

    // A count above 32 outside the grid is ignored
    $display("rse_axi_regs_tb: run to done");
    write_ok(12'h118, 32'h2101_0101);
    start_case = "taken";
    write_ok(12'h000, 32'h3);
    wait_start(status);
    check("run taken", status & 32'h1F, 32'h02);
    check("atom total", 32'(unload_total), 32'd27);
    check("run counts", 32'(run_counts[6*26 +: 12]), 32'h001);
    check("run grid", {run_nx, run_ny, run_nz}, 12'h333);
    axi_write(12'h010, 32'h0008_0808, 4'hF, resp);
    check("locked grid write", 32'(resp), 32'd2);
    read_expect(12'h010, 32'h0003_0303);
    start_case = "refused while busy";
    write_ok(12'h000, 32'h3);
    wait_start(status);
    check("start while busy refused", status & 32'h1E, 32'h0A);
    write_ok(12'h004, 32'h08);
    pair_count = 32'd1234;
    repeat (30) @(posedge clk);
    #1 work_done = 1'b1;
    repeat (80) @(posedge clk);
    read_expect(12'h004, 32'h05);
    check("irq", 32'(irq), 32'd1);
    read_expect(12'h020, 32'd1234);
    read_expect(12'h024, 32'(run_end - run_begin));
    write_ok(12'h004, 32'h04);
    check("irq cleared", 32'(irq), 32'd0);
    #1 work_done = 1'b0;

    // A core reset in mid-run shows as aborted
    $display("rse_axi_regs_tb: core reset during a run");
    start_case = "taken";
    write_ok(12'h000, 32'h3);
    wait_start(status);
    check("second run taken", status & 32'h1F, 32'h02);
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;
    read_expect(12'h004, 32'h10);
    read_expect(12'h024, 32'h0);
    write_ok(12'h004, 32'h10);

    // An AXI reset in mid-run leaves the run going, without DONE
    $display("rse_axi_regs_tb: AXI reset during a run");
    wait_ready();
    load_grid(3, 3, 3, 1);
    start_case = "taken";
    write_ok(12'h000, 32'h1);
    wait_start(status);
    check("third run taken", status & 32'h1F, 32'h02);
    @(posedge axi_clk);
    #1 axi_rst_n = 1'b0;
    repeat (16) @(posedge axi_clk);
    #1 axi_rst_n = 1'b1;
    repeat (2) @(posedge axi_clk);
    read_expect(12'h004, 32'h02);
    read_expect(12'h010, 32'h0);
    axi_write(12'h010, 32'h0003_0303, 4'hF, resp);
    check("grid locked after AXI reset", 32'(resp), 32'd2);
    #1 work_done = 1'b1;
    repeat (80) @(posedge clk);
    read_expect(12'h004, 32'h01);
    #1 work_done = 1'b0;

    // Race each write order against reads around its last handshake
    $display("rse_axi_regs_tb: write timing against reads");
    data = 32'h0000_0100;
    write_ok(12'h01C, data);
    for (int order = 0; order < 3; order++) begin
      for (int read_offset = -1; read_offset <= 1; read_offset++) begin
        write_read_race((order == 1) ? 2 : 0, (order == 2) ? 2 : 0, read_offset, data, data + 32'd1);
        data = data + 32'd1;
      end
    end

    // Race each W1C against the edge that sets its bit
    $display("rse_axi_regs_tb: W1C against the setting event");
    write_ok(12'h000, 32'h2);
    for (int offset = -1; offset <= 1; offset++) begin
      done_race(offset);
    end
    load_grid(2, 3, 3, 1);
    @(posedge axi_clk);
    #1 edge_mark = axi_edge + 3;
    start_case = "refused after the check";
    write_on_edge(12'h000, 32'h1, edge_mark, resp);
    wait_start(status);
    settle = int'(error_set_edge - edge_mark);
    $display("rse_axi_regs_tb: refusal after the check sets ERROR %0d edges after the START write", settle);
    write_ok(12'h004, 32'h1 << ERROR);
    for (int offset = -1; offset <= 1; offset++) begin
      error_race(offset, settle);
    end
    start_valid_run("ABORTED calibration run");
    @(posedge axi_clk);
    #1 edge_mark = axi_edge + 1;
    core_reset_pulse();
    repeat (4) @(posedge axi_clk);
    settle = int'(aborted_set_edge - edge_mark);
    $display("rse_axi_regs_tb: a core reset sets ABORTED %0d edges after the pin falls", settle);
    write_ok(12'h004, 32'h1 << ABORTED);
    wait_ready();
    for (int offset = -1; offset <= 1; offset++) begin
      abort_race(offset, settle);
    end
    write_ok(12'h000, 32'h0);

    // Start again on the edge on which a refusal settles and on the two after it
    $display("rse_axi_regs_tb: start right after a refusal");
    load_grid(2, 3, 3, 1);
    for (int delay = 0; delay <= 2; delay++) begin
      @(posedge axi_clk);
      #1 edge_mark = axi_edge + 3;
      start_case = "refused after the check";
      write_on_edge(12'h000, 32'h1, edge_mark, resp);
      start_case = "right after a refusal";
      write_on_edge(12'h000, 32'h1, edge_mark + 20 + delay, resp);
      check("refusal settles on the planned edge", 32'(error_set_edge), 32'(edge_mark + 20));
      wait_start(status);
      check("second request refused", status & 32'h1E, 32'h08);
      write_ok(12'h004, 32'h1 << ERROR);
    end

    // Start around the end of the clear sweep, with a second START three
    // edges later, so that a refusal is followed at once by a new request
    $display("rse_axi_regs_tb: starts around the end of the clear sweep");
    load_grid(3, 3, 3, 1);
    core_reset_pulse();
    edge_mark = axi_edge;
    while (!core_ready) begin
      @(posedge axi_clk);
      #1;
    end
    idle_offset = int'(axi_edge - edge_mark);
    for (int shift = -4; shift <= 2; shift++) begin
      core_reset_pulse();
      edge_mark = axi_edge + idle_offset + shift;
      start_case = "around the end of the clear sweep";
      write_on_edge(12'h000, 32'h1, edge_mark, resp);
      start_case = "right after a refusal";
      write_on_edge(12'h000, 32'h1, edge_mark + 3, resp);
      wait_start(status);
      if (status[1]) begin
        finish_run();
      end
      write_ok(12'h004, 32'h1C);
    end

    // Write START during a core reset, which is refused once the reset ends
    $display("rse_axi_regs_tb: start during a core reset");
    wait_ready();
    @(posedge axi_clk);
    #1 rst_n = 1'b0;
    repeat (20) @(posedge clk);
    start_case = "written during a core reset";
    write_ok(12'h000, 32'h1);
    repeat (100) @(posedge axi_clk);
    read_expect(12'h000, 32'h1);
    read_expect(12'h004, 32'h0);
    @(posedge axi_clk);
    #1 rst_n = 1'b1;
    wait_start(status);
    check("start after the core reset refused", status & 32'h1F, 32'h08);
    write_ok(12'h004, 32'h1 << ERROR);

    // Drop the same request with an AXI reset inside the core reset
    $display("rse_axi_regs_tb: start during a core reset, AXI reset inside it");
    wait_ready();
    @(posedge axi_clk);
    #1 rst_n = 1'b0;
    repeat (20) @(posedge clk);
    write_ok(12'h000, 32'h1);
    repeat (20) @(posedge axi_clk);
    #1 axi_rst_n = 1'b0;
    repeat (16) @(posedge axi_clk);
    #1 axi_rst_n = 1'b1;
    repeat (20) @(posedge axi_clk);
    #1 rst_n = 1'b1;
    read_expect(12'h000, 32'h0);
    wait_ready();
    read_expect(12'h004, 32'h1);

    // Drop the core reset pin in each core cycle of a start request. Exactly
    // one of ERROR and ABORTED must be set, ABORTED only for a run seen taken.
    $display("rse_axi_regs_tb: core reset in each cycle of a start");
    error_count = 0;
    aborted_count = 0;
    for (int delay = 0; delay <= 46; delay++) begin
      wait_ready();
      load_grid(3, 3, 3, 1);
      @(posedge axi_clk);
      #1 edge_mark = axi_edge + 3;
      start_case = "taken";
      fork
        write_on_edge(12'h000, 32'h1, edge_mark, resp);
        begin
          while (core_edge < 2 * edge_mark - 1 + longint'(delay)) begin
            @(posedge clk);
            #1;
          end
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          #1 rst_n = 1'b1;
        end
      join
      wait_start(status);
      check($sformatf("one outcome, pin %0d cycles after the write", delay), 32'(status[ERROR] ^ status[ABORTED]),
            32'd1);
      check($sformatf("ABORTED only for a taken run, pin %0d cycles after the write", delay),
            32'(status[ABORTED]), 32'(taken_seen));
      error_count += int'(status[ERROR]);
      aborted_count += int'(status[ABORTED]);
      write_ok(12'h004, 32'h1C);
    end
    $display("rse_axi_regs_tb: %0d refused with ERROR, %0d aborted", error_count, aborted_count);

    $display("rse_axi_regs_tb: start latency in AXI cycles from the START write, limit %0d", START_LIMIT);
    foreach (latency_max[name]) begin
      $display("rse_axi_regs_tb:   %s: %0d to %0d", name, latency_min[name], latency_max[name]);
    end
    $display("rse_axi_regs_tb: START write to take, %0d to %0d core cycles", take_min, take_max);

    if (errors == 0) begin
      $display("rse_axi_regs_tb: PASS");
    end else begin
      $display("rse_axi_regs_tb: FAIL, %0d errors", errors);
      $fatal(1, "rse_axi_regs_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "rse_axi_regs_tb: timeout");
  end

endmodule
