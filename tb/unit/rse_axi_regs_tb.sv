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

  // Unload stub: finish a fixed time after the unload starts
  always @(posedge clk) begin
    if (unload_start) begin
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

  task automatic load_grid(input int nx, input int ny, input int nz, input int count);
    write_ok(12'h010, 32'(nx) | (32'(ny) << 8) | (32'(nz) << 16));
    for (int w = 0; w < 32; w++) begin
      write_ok(12'h100 + 12'(4 * w), {4{8'(count)}});
    end
  endtask

  logic [31:0] status;
  logic [31:0] data;
  logic [1:0]  resp;

  initial begin
    $display("rse_axi_regs_tb: reset");
    repeat (20) @(posedge clk);
    #1 axi_rst_n = 1'b1;

    // Start during the clear sweep is refused, even with a valid grid
    $display("rse_axi_regs_tb: start during the clear sweep");
    load_grid(3, 3, 3, 2);
    @(posedge clk);
    #1 rst_n = 1'b1;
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
    write_ok(12'h000, 32'h3);
    wait_start(status);
    check("run taken", status & 32'h1F, 32'h02);
    check("atom total", 32'(unload_total), 32'd27);
    check("run counts", 32'(run_counts[6*26 +: 12]), 32'h001);
    check("run grid", {run_nx, run_ny, run_nz}, 12'h333);
    axi_write(12'h010, 32'h0008_0808, 4'hF, resp);
    check("locked grid write", 32'(resp), 32'd2);
    read_expect(12'h010, 32'h0003_0303);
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
