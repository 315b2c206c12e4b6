// Top level four-state reset bench

`timescale 1ns/1ps

module rse_top_xcheck_tb;

  import rse_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int HOLD_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 20000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ID = 12'h008;
  localparam logic [11:0] GRID = 12'h010;
  localparam logic [11:0] CUTOFF_SQ = 12'h014;
  localparam logic [11:0] ALPHA = 12'h018;
  localparam logic [11:0] EWALD_K = 12'h01C;
  localparam logic [11:0] PAIRS = 12'h020;
  localparam logic [11:0] COUNT0 = 12'h100;

  logic                   clk;
  logic                   axi_clk;
  logic                   rst_n;
  logic                   axi_rst_n;
  logic                   atom_in_valid;
  logic                   atom_in_ready;
  logic [127:0]           atom_in_data;
  logic                   force_out_valid;
  logic                   force_out_ready;
  logic [127:0]           force_out_data;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  rse_top dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .atom_in_valid   (atom_in_valid),
    .atom_in_ready   (atom_in_ready),
    .atom_in_data    (atom_in_data),
    .force_out_valid (force_out_valid),
    .force_out_ready (force_out_ready),
    .force_out_data  (force_out_data),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Drive the 709 ps core clock and the AXI clock, which rises with every other core edge
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.355 clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.354 clk = 1'b0;
    end
  end

  int core_cycles = 0;
  int axi_cycles = 0;
  int core_unknown = 0;
  int axi_unknown = 0;
  int data_unknown = 0;
  int records_taken = 0;
  int records_unknown = 0;
  bit core_armed = 1'b0;
  bit axi_armed = 1'b0;

  always @(posedge clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(posedge axi_clk) begin
    axi_cycles <= axi_cycles + 1;
  end

  // Report the first few unknown values of each group
  function automatic void report_unknown(string what, ref int count);
    count++;
    if (count <= 5) begin
      $display("xcheck: %0t ps, core cycle %0d: unknown %s", $realtime, core_cycles, what);
    end
  endfunction

  // Check every control output half a core cycle after each edge
  // Both reset pins are low from the start. The core outputs are checked from
  // the core reset taking hold and the AXI outputs from the AXI reset taking
  // hold, each at most 8 cycles of its own clock after its pin falls.
  always @(negedge clk) begin
    core_armed <= core_armed || core_cycles >= HOLD_CYCLES;
    axi_armed <= axi_armed || axi_cycles >= HOLD_CYCLES;
    if (core_armed) begin
      if ($isunknown(atom_in_ready)) begin
        report_unknown("atom_in_ready", core_unknown);
      end
      if ($isunknown(force_out_valid)) begin
        report_unknown("force_out_valid", core_unknown);
      end
      if (force_out_valid === 1'b1 && $isunknown(force_out_data)) begin
        report_unknown("force_out_data with force_out_valid high", data_unknown);
      end
    end
    if (axi_armed) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
        report_unknown($sformatf("AXI ready or valid, or irq (aw %b w %b b %b ar %b r %b irq %b)",
                                 s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq),
                       axi_unknown);
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        report_unknown("s_axi_bresp with s_axi_bvalid high", data_unknown);
      end
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp})) begin
        report_unknown("s_axi_rdata or s_axi_rresp with s_axi_rvalid high", data_unknown);
      end
    end
  end

  // Count the force records, which the host takes at once
  always @(negedge clk) begin
    if (force_out_valid === 1'b1 && force_out_ready === 1'b1) begin
      records_taken++;
      if ($isunknown(force_out_data)) begin
        records_unknown++;
      end
    end
  end

  // Step past one AXI edge, to the next falling core edge
  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_step();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
    while (s_axi_bvalid !== 1'b1) begin
      axi_step();
    end
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid) begin
      address_taken = s_axi_arready === 1'b1;
      axi_step();
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
      end
    end
    while (s_axi_rvalid !== 1'b1) begin
      axi_step();
    end
    data = s_axi_rdata;
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  task automatic wait_status(input logic [31:0] mask, input string name);
    logic [31:0] status;
    do begin
      axi_read(STATUS, status);
    end while ((status & mask) == 0);
    $display("xcheck: STATUS %s at core cycle %0d (STATUS 0x%02h)", name, core_cycles, status);
  endtask

  task automatic wait_axi_cycles(input int count);
    while (axi_cycles < count) begin
      @(negedge clk);
    end
  endtask

  task automatic send_atom(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z,
                           input logic [15:0] charge, input int index);
    bit taken;
    atom_in_data = {16'h0001, 24'(index), charge, z, y, x};
    atom_in_valid = 1'b1;
    do begin
      taken = atom_in_ready === 1'b1;
      @(negedge clk);
    end while (!taken);
    atom_in_valid = 1'b0;
  endtask

  // Stop a run that hangs
  initial begin
    wait (core_cycles == TIMEOUT_CYCLES);
    $error("xcheck: no end after %0d core cycles", TIMEOUT_CYCLES);
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;
    string release_order;
    int records_expected;
    int failures;

    // Hold every input at a known value
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    atom_in_valid = 1'b0;
    atom_in_data = '0;
    force_out_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    @(negedge clk);
    $display({"xcheck: outputs at the first falling edge: atom_in_ready %b force_out_valid %b ",
              "awready %b wready %b bvalid %b arready %b rvalid %b irq %b"},
             atom_in_ready, force_out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
             s_axi_rvalid, irq);

    // Apply both resets for their minimum length, each in its own clock, and
    // release them in the order that +release= names
    if (!$value$plusargs("release=%s", release_order)) begin
      release_order = "core_first";
    end
    $display("xcheck: both resets low from X, at least %0d cycles of each clock, released %s",
             RESET_CYCLES, release_order);
    case (release_order)
      "core_first": begin
        repeat (RESET_CYCLES - 1) @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: rst_n released at core cycle %0d", core_cycles);
        wait_axi_cycles(RESET_CYCLES);
        axi_rst_n = 1'b1;
        $display("xcheck: axi_rst_n released at core cycle %0d", core_cycles);
      end
      "axi_first": begin
        wait_axi_cycles(RESET_CYCLES);
        axi_rst_n = 1'b1;
        $display("xcheck: axi_rst_n released at core cycle %0d", core_cycles);
        repeat (HOLD_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: rst_n released at core cycle %0d", core_cycles);
      end
      "together": begin
        wait_axi_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        $display("xcheck: both resets released at core cycle %0d", core_cycles);
      end
      default: begin
        $fatal(1, "xcheck: +release= takes core_first, axi_first or together, not %s", release_order);
      end
    endcase

    // Idle through the clear sweep
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xcheck: %0d idle cycles after the resets, %0d unknown control values",
             IDLE_CYCLES, core_unknown + axi_unknown);

    // Run a small job with three atoms in cells 0 and 1 of a 3 x 3 x 3 grid
    wait_status(32'h1, "READY");
    axi_read(ID, value);
    $display("xcheck: ID 0x%08h", value);
    axi_write(GRID, 32'h0003_0303);
    axi_write(CUTOFF_SQ, 32'h170A_3D70);
    axi_write(ALPHA, 32'h1800);
    axi_write(EWALD_K, 32'h0D8A);
    axi_write(COUNT0, 32'h0000_0102);
    send_atom(24'd1677722, 24'd1677722, 24'd1677722, 16'h1000, 0);
    send_atom(24'd3355443, 24'd2013266, 24'd1677722, 16'hF000, 1);
    send_atom(24'd6710886, 24'd1845494, 24'd2013266, 16'h0800, 2);
    records_expected = 3;
    force_out_ready = 1'b1;
    axi_write(CTRL, 32'h3);
    $display("xcheck: START written at core cycle %0d", core_cycles);
    wait_status(32'h4, "DONE");
    axi_read(PAIRS, value);
    $display("xcheck: PAIRS %0d, %0d force records taken", value, records_taken);
    axi_write(STATUS, 32'h4);
    repeat (IDLE_CYCLES / 4) @(negedge clk);

    // Give the verdict
    failures = core_unknown + axi_unknown + data_unknown + records_unknown;
    $display("xcheck: %0d core cycles, %0d unknown core outputs, %0d unknown AXI outputs, %0d unknown data %s",
             core_cycles, core_unknown, axi_unknown, data_unknown + records_unknown,
             "beside a valid");
    if (records_taken != records_expected || value !== 32'd3) begin
      $error("xcheck: the job gave %0d records and PAIRS %0d, expected %0d and 3",
             records_taken, value, records_expected);
      failures++;
    end
    if (failures != 0) begin
      $error("xcheck: %0d findings", failures);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
