// Atom load across core resets testbench

`timescale 1ps / 1ps

module rse_load_reset_tb;

  import rse_pkg::*;

  localparam int BANKS = 8;
  localparam int SLOTS = 2048;
  localparam int RESET_CYCLES = 20;
  localparam int HOLD_LIMIT = 8;
  localparam int READY_POLLS = 400;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LOADED = 12'h028;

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

  logic                   rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;
  logic                   atom_in_valid = 1'b0;
  logic                   atom_in_ready;
  logic [127:0]           atom_in_data = '0;
  logic                   force_out_valid;
  logic [127:0]           force_out_data;
  logic                   s_axi_awready;
  logic                   s_axi_wready;
  logic                   s_axi_bvalid;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b0;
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
    .force_out_ready (1'b1),
    .force_out_data  (force_out_data),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (12'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b1),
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

  // Count core edges and the records taken on them
  longint core_edge = 0;
  int     taken = 0;
  bit     just_taken = 1'b0;
  longint last_take_edge = 0;

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
    just_taken <= atom_in_valid === 1'b1 && atom_in_ready === 1'b1;
    if (atom_in_valid === 1'b1 && atom_in_ready === 1'b1) begin
      taken <= taken + 1;
      last_take_edge <= core_edge + 1;
    end
  end

  // Records of each load, and what each slot should hold
  int           load_number = 0;
  logic [127:0] expected [SLOTS];

  function automatic logic [127:0] record_of(input int load, input int slot);
    return {16'(load), 16'(slot), 32'(load * 7919 + slot * 104729), 64'h5A5A_0F0F_C3C3_9696 ^ 64'(slot)};
  endfunction

  // Read one slot from the atom bank that holds it
  function automatic logic [127:0] slot_word(input int slot);
    int address;
    address = slot / BANKS;
    case (slot % BANKS)
      0: return dut.g_bank[0].u_atom_sram.u_macro.mem[address];
      1: return dut.g_bank[1].u_atom_sram.u_macro.mem[address];
      2: return dut.g_bank[2].u_atom_sram.u_macro.mem[address];
      3: return dut.g_bank[3].u_atom_sram.u_macro.mem[address];
      4: return dut.g_bank[4].u_atom_sram.u_macro.mem[address];
      5: return dut.g_bank[5].u_atom_sram.u_macro.mem[address];
      6: return dut.g_bank[6].u_atom_sram.u_macro.mem[address];
      default: return dut.g_bank[7].u_atom_sram.u_macro.mem[address];
    endcase
  endfunction

  int errors = 0;
  int failed_loads = 0;
  int wrong_slots = 0;

  task automatic fail(input string message);
    errors++;
    $display("load_reset: ERROR at core edge %0d: %s", core_edge, message);
  endtask

  // Read a register, handshakes judged before the edge that takes them
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid) begin
      @(posedge axi_clk);
      address_taken = s_axi_arready === 1'b1;
      @(negedge clk);
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
      end
    end
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      @(negedge clk);
    end
    data = s_axi_rdata;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      axi_read(STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < READY_POLLS);
    if (status[0] !== 1'b1) begin
      fail($sformatf("READY not set after %0d reads of STATUS", polls));
    end
  endtask

  task automatic expect_loaded(input int count, input string when);
    logic [31:0] value;
    axi_read(LOADED, value);
    if (value !== 32'(count)) begin
      fail($sformatf("LOADED %0d %s, expected %0d", value, when, count));
    end
  endtask

  // Compare every slot with the record of its last load, and give the count
  // of wrong slots with the first and last of them
  task automatic check_slots(input string label, output int wrong, output int first, output int last);
    logic [127:0] word;
    wrong = 0;
    first = -1;
    last = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      word = slot_word(slot);
      if (word !== expected[slot]) begin
        if (wrong < 4) begin
          $display("load_reset: %s: slot %0d holds %h, expected %h", label, slot, word, expected[slot]);
        end
        wrong++;
        if (first < 0) begin
          first = slot;
        end
        last = slot;
      end
    end
  endtask

  // Offer records of a new load without end. The records go to slots 0 up in
  // handshake order, and atom_in_valid stays high until a record is taken.
  bit offering = 1'b0;
  int gap_percent = 0;
  int load_base = 0;

  function automatic void drive_source();
    if (!offering) begin
      atom_in_valid = 1'b0;
    end else if (atom_in_valid !== 1'b1 || just_taken) begin
      atom_in_valid = $urandom_range(99) >= gap_percent;
    end
    atom_in_data = record_of(load_number, taken - load_base);
  endfunction

  always @(negedge clk) begin
    drive_source();
  end

  // Load records with the pin falling once offset records are taken. The pin
  // stays low for RESET_CYCLES edges, and nothing is offered after it rises.
  task automatic load_with_reset(input int offset, input int gaps);
    longint fall_edge;
    int early;
    int count;
    int wrong;
    int first;
    int last;
    string label;

    load_number++;
    load_base = taken;
    gap_percent = gaps;
    label = $sformatf("offset %0d%s", offset, gaps > 0 ? $sformatf(", %0d%% gaps", gaps) : "");
    offering = 1'b1;
    drive_source();

    // Drop the pin so that edge f, the first to sample it low, can take record offset
    while (taken - load_base < offset || (offset == 0 && atom_in_ready !== 1'b1)) begin
      @(negedge clk);
    end
    #1 rst_n = 1'b0;
    early = taken - load_base;
    fall_edge = core_edge + 1;
    repeat (RESET_CYCLES) @(negedge clk);
    offering = 1'b0;
    rst_n = 1'b1;
    count = taken - load_base;

    if (count > early && last_take_edge >= fall_edge + HOLD_LIMIT) begin
      fail($sformatf("%s: record taken on edge %0d, %0d edges after the pin fell", label,
                     last_take_edge, last_take_edge - fall_edge));
    end
    for (int slot = 0; slot < count; slot++) begin
      expected[slot] = record_of(load_number, slot);
    end

    wait_ready();
    expect_loaded(0, $sformatf("after the reset at %s", label));
    check_slots(label, wrong, first, last);
    if (wrong > 0) begin
      failed_loads++;
      wrong_slots += wrong;
      fail($sformatf("%s: %0d taken before the pin fell, %0d after, %0d slots wrong from %0d to %0d",
                     label, early, count - early, wrong, first, last));
      for (int slot = 0; slot < SLOTS; slot++) begin
        expected[slot] = slot_word(slot);
      end
    end else begin
      $display("load_reset: %s: %0d taken before the pin fell, %0d after, every slot right",
               label, early, count - early);
    end
  endtask

  int runs = 0;

  initial begin
    int wrong;
    int first;
    int last;
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    $display("load_reset: top with %0d tiles", TILES);

    // Release both resets and wait for the clear sweep
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_ready();
    expect_loaded(0, "after the first reset");

    // Fill every slot
    $display("load_reset: loading all %0d slots", SLOTS);
    load_number++;
    load_base = taken;
    offering = 1'b1;
    wait (taken - load_base == SLOTS);
    @(negedge clk);
    offering = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      expected[slot] = record_of(load_number, slot);
    end
    repeat (8) @(negedge clk);
    if (atom_in_ready !== 1'b0) begin
      fail("atom_in_ready high after 2,048 records");
    end
    expect_loaded(SLOTS, "after a full load");
    check_slots("full load", wrong, first, last);
    if (wrong > 0) begin
      fail($sformatf("full load: %0d slots wrong from %0d to %0d", wrong, first, last));
      for (int slot = 0; slot < SLOTS; slot++) begin
        expected[slot] = slot_word(slot);
      end
    end

    // Reset with nothing offered
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    expect_loaded(0, "after a reset with no load");
    check_slots("reset with no load", wrong, first, last);
    if (wrong > 0) begin
      fail($sformatf("reset with no load: %0d slots wrong from %0d to %0d", wrong, first, last));
    end

    // Drop the pin at each offset into a stream without gaps, then at the
    // offsets where the 2,048-record limit holds the stream off
    $display("load_reset: pin falling at every offset, no gaps");
    for (int offset = 0; offset <= 48; offset++) begin
      load_with_reset(offset, 0);
      runs++;
    end
    for (int offset = SLOTS - 6; offset <= SLOTS; offset++) begin
      load_with_reset(offset, 0);
      runs++;
    end

    // The same into a stream with gaps, so that the stages hold a mix
    $display("load_reset: pin falling at every offset, 30%% gaps");
    for (int offset = 0; offset <= 24; offset++) begin
      load_with_reset(offset, 30);
      runs++;
    end

    $display("load_reset: %0d loads, %0d with slots wrong, %0d slots wrong in all", runs, failed_loads,
             wrong_slots);
    if (errors == 0) begin
      $display("rse_load_reset_tb: PASS");
    end else begin
      $display("rse_load_reset_tb: FAIL, %0d errors", errors);
      $fatal(1, "rse_load_reset_tb failed");
    end
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "rse_load_reset_tb: timeout");
  end

endmodule
