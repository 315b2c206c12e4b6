// Engine testbench

`timescale 1ns / 1ps

module rse_tb;

  // Interface limits
  localparam int SLOTS = 2048;
  localparam int TILE_COUNT = 12;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_SETTLE = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam logic [31:0] ID_VALUE = 32'h52534501;

  // Bounds in AXI cycles
  localparam int CORE_PER_AXI = 2;
  localparam int START_AXI_CYCLES = 24;
  localparam int REFUSE_AXI_CYCLES = 8;
  localparam int DONE_AXI_CYCLES = 8;
  localparam int LOAD_STOP_AXI_CYCLES = 3;

  // CYCLES against the count from the START write to the first record
  localparam int CYCLES_LESS_MIN = 40;
  localparam int CYCLES_LESS_MAX = 50;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Case files
  localparam logic [31:0] CASE_MARK = 32'h52534543;
  localparam int RUN_WORDS = 39;

  // Register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ID = 12'h008;
  localparam logic [11:0] REG_TILES = 12'h00C;
  localparam logic [11:0] REG_GRID = 12'h010;
  localparam logic [11:0] REG_CUTOFF_SQ = 12'h014;
  localparam logic [11:0] REG_ALPHA = 12'h018;
  localparam logic [11:0] REG_EWALD_K = 12'h01C;
  localparam logic [11:0] REG_PAIRS = 12'h020;
  localparam logic [11:0] REG_CYCLES = 12'h024;
  localparam logic [11:0] REG_LOADED = 12'h028;
  localparam logic [11:0] REG_COUNT0 = 12'h100;

  // Register fields
  localparam int START = 0;
  localparam int IRQ_EN = 1;
  localparam int READY = 0;
  localparam int BUSY = 1;
  localparam int DONE = 2;
  localparam int ERROR = 3;
  localparam int ABORTED = 4;
  localparam logic [31:0] STICKY = 32'h1C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Write orders of address and data
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;
  localparam int ANY_ORDER = 3;

  // Clocks
  real period_ns = 0.709;
  real high_ns;
  real low_ns;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint core_edge = 0;

  // Design under test
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic atom_in_valid = 1'b0;
  logic atom_in_ready;
  logic [127:0] atom_in_data = '0;
  logic force_out_valid;
  logic force_out_ready = 1'b0;
  logic [127:0] force_out_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic [105:0] scan_out;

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

  // Results
  int errors = 0;
  int error_limit = 20;
  string test_name = "";

  // Reset windows
  // A reset takes hold within RESET_SETTLE cycles of its pin falling and
  // ends within RESET_SETTLE cycles of its pin rising.
  longint core_fall = 0;
  longint core_rise = 0;
  longint axi_fall = 0;
  longint axi_rise = 0;
  bit core_pin_low = 1'b1;
  logic core_reset_request = 1'b0;
  logic axi_reset_request = 1'b0;
  bit axi_pin_low = 1'b1;
  bit xcheck_armed = 1'b0;

  // Set once each reset has taken hold. Outputs are not judged before then,
  // because a random power-up state can show any value on them.
  bit core_reset_acted = 1'b0;
  bit axi_reset_acted = 1'b0;

  // Case data
  logic [127:0] atom_mem [0:SLOTS];
  logic [127:0] force_mem [0:SLOTS];
  logic [31:0] run_mem [0:RUN_WORDS - 1];
  int case_atoms;
  longint case_pairs;
  logic [31:0] case_grid;
  logic [31:0] case_cutoff_sq;
  logic [31:0] case_alpha;
  logic [31:0] case_ewald_k;
  logic [31:0] case_counts [0:31];
  string case_label;

  // Atom source
  logic [127:0] source_queue [$];
  int source_gap_percent = 0;
  int source_gap_burst = 1;
  int source_taken = 0;
  bit source_flush = 1'b0;

  // Force sink
  int sink_expected = 0;
  int sink_count = 0;
  bit sink_armed = 1'b0;
  longint sink_first_edge = 0;
  longint sink_last_edge = 0;
  int sink_stall_percent = 0;
  int sink_stall_burst = 1;
  int sink_mismatches = 0;
  bit sink_hold_last = 1'b0;
  longint sink_release_edge = 0;

  // First edge after which irq is seen high
  bit irq_seen = 1'b0;
  longint irq_rise_edge = 0;

  // AXI protocol checks
  int axi_writes_open = 0;
  int axi_reads_open = 0;

  // AXI master
  // One process serves each direction, so that the transfer code exists
  // once and a read and a write can run side by side.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    int order;
  } write_request_t;
  int axi_timeout = 64;
  longint write_edge = 0;
  longint read_edge = 0;
  write_request_t write_queue [$];
  logic [11:0] read_queue [$];
  int writes_posted = 0;
  int writes_served = 0;
  int reads_posted = 0;
  int reads_served = 0;
  logic [1:0] write_response;
  logic [31:0] read_data;
  logic [1:0] read_response;

  // Start and completion
  // start_edge is the edge on which the last START write took effect.
  bit irq_enable = 1'b0;
  longint start_edge = 0;

  // First edge after load_watch_edge with atom_in_ready high
  longint load_watch_edge = NEVER;
  longint load_ready_edge = NEVER;

  // Configuration registers as last written, GRID to EWALD_K then COUNT0 up
  logic [31:0] register_copy [0:35];
  bit register_known [0:35];

  // Figures of the last run
  longint measured_pairs = 0;
  longint measured_cycles = 0;
  longint bench_cycles = 0;

  // CYCLES that the next run must give, or -1 for no check. The force sums do
  // not depend on the order in which returns reach the banks, so a change in
  // the arbitration or in the schedule of a run shows only here.
  longint expected_cycles = -1;

  // Seed and watchdog
  int seed = 1;
  longint watchdog_cycles = 300_000;

  // Procedures of the bench
  // They live in a class because the simulator inlines a module task at every
  // call, which made the bench too large to compile.
  class Bench;

    static bit done_bound_checked = 1'b0;

    static task automatic finish_bench();
      $display("%s: %0d errors after %0d core cycles", test_name, errors, core_edge);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    static task automatic fail(input string message);
      errors++;
      $display("ERROR at core cycle %0d: %s", core_edge, message);
      if (errors >= error_limit) begin
        $display("stopping after %0d errors", errors);
        finish_bench();
      end
    endtask

    // Drive and sample points
    // Inputs change on the falling clk edge and are read back, with the
    // outputs, after a zero delay in the same time step, once every process
    // that the edge woke has driven. Every read then sees the values that the
    // next rising edge will act on. This holds because each output of the
    // design comes from its registers alone. A sample time later in the low
    // phase would give the simulator a third time step in every cycle, which
    // cost about a sixth of the run time. The class uses them only to wait.
    static task automatic core_drive();
      @(negedge clk);
    endtask

    static task automatic core_sample();
      #0;
    endtask

    static task automatic axi_drive();
      @(negedge clk);
      while (axi_clk !== 1'b0) begin
        @(negedge clk);
      end
    endtask

    static task automatic wait_core(input int cycles);
      repeat (cycles) begin
        core_drive();
      end
    endtask

    static task automatic wait_axi(input int cycles);
      repeat (cycles) begin
        axi_drive();
      end
    endtask

    static task automatic wait_edge(input longint target);
      while (core_edge < target) begin
        core_drive();
      end
    endtask

    // Latest AXI edge at or before a core edge, since AXI edges are the odd ones
    static function automatic longint axi_edge_by(input longint target);
      return target % 2 == 1 ? target : target - 1;
    endfunction

    static function automatic bit core_held();
      return core_pin_low && core_edge >= core_fall + RESET_SETTLE;
    endfunction

    static function automatic bit core_unsettled();
      return core_pin_low || core_edge < core_rise + RESET_SETTLE + 1;
    endfunction

    static function automatic bit axi_held();
      return axi_pin_low && core_edge >= axi_fall + 2 * RESET_SETTLE;
    endfunction

    static function automatic bit axi_unsettled();
      return axi_pin_low || core_edge < axi_rise + 2 * RESET_SETTLE + 2;
    endfunction

    // Read after read_run, so that the record count is known
    static task automatic read_atoms(input string name);
      string path;
      path = $sformatf("tests/cases/%s/atoms.hex", name);
      for (int slot = 0; slot <= SLOTS; slot++) begin
        atom_mem[slot] = '1;
      end
      $readmemh(path, atom_mem);
      if (case_atoms > 0 && (atom_mem[case_atoms - 1] === '1 || atom_mem[case_atoms] !== '1)) begin
        fail($sformatf("%s does not hold %0d records", path, case_atoms));
      end
    endtask

    static task automatic read_run(input string name, input int run);
      string path;
      path = $sformatf("tests/cases/%s/run%0d.hex", name, run);
      for (int word = 0; word < RUN_WORDS; word++) begin
        run_mem[word] = '0;
      end
      $readmemh(path, run_mem);
      if (run_mem[RUN_WORDS - 1] !== CASE_MARK) begin
        fail($sformatf("cannot read %s", path));
      end
      case_atoms = run_mem[0];
      case_pairs = run_mem[1];
      case_grid = run_mem[2];
      case_cutoff_sq = run_mem[3];
      case_alpha = run_mem[4];
      case_ewald_k = run_mem[5];
      for (int word = 0; word < 32; word++) begin
        case_counts[word] = run_mem[6 + word];
      end
      case_label = $sformatf("%s run %0d", name, run);

      path = $sformatf("tests/cases/%s/forces%0d.hex", name, run);
      for (int slot = 0; slot <= SLOTS; slot++) begin
        force_mem[slot] = '1;
      end
      $readmemh(path, force_mem);
      if (case_atoms > 0 && (force_mem[case_atoms - 1] === '1 || force_mem[case_atoms] !== '1)) begin
        fail($sformatf("%s does not hold %0d records", path, case_atoms));
      end
    endtask

    static task automatic source_clear();
      source_flush = 1'b1;
      wait (!source_flush);
    endtask

    // Load atoms first to first + count - 1 and wait until every one is taken
    static task automatic load_atoms(input int first, input int count);
      int target;
      int waited = 0;
      target = source_taken + count;
      for (int slot = first; slot < first + count; slot++) begin
        source_queue.push_back(atom_mem[slot]);
      end
      while (source_taken < target) begin
        core_drive();
        waited++;
        if (waited > 64 * count + 2 * SWEEP_CYCLES + 1000) begin
          fail($sformatf("load stalled at %0d of %0d records", count - (target - source_taken), count));
          source_clear();
          return;
        end
      end
    endtask

    static task automatic sink_arm(input int count);
      sink_expected = count;
      sink_count = 0;
      sink_first_edge = 0;
      sink_last_edge = 0;
      sink_mismatches = 0;
      sink_armed = 1'b1;
    endtask


    static task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobes, output logic [1:0] response,
                             input int order = ANY_ORDER);
      int ticket;
      write_request_t request;
      request.address = address;
      request.data = data;
      request.strobes = strobes;
      request.order = order;
      write_queue.push_back(request);
      writes_posted++;
      ticket = writes_posted;
      wait (writes_served >= ticket);
      response = write_response;
      note_write(address, data, strobes, response);
    endtask

    static function automatic int config_index(input logic [11:0] address);
      if (address >= REG_GRID && address <= REG_EWALD_K) begin
        return (address - REG_GRID) / 4;
      end
      if (address >= REG_COUNT0 && address < REG_COUNT0 + 12'h080) begin
        return 4 + (address - REG_COUNT0) / 4;
      end
      return -1;
    endfunction

    static function automatic void note_write(input logic [11:0] address, input logic [31:0] data,
                                              input logic [3:0] strobes, input logic [1:0] response);
      int index;
      index = config_index(address);
      if (index < 0 || response === SLVERR) begin
        return;
      end
      register_known[index] = response === OKAY && strobes == 4'hF;
      register_copy[index] = data;
    endfunction

    static function automatic void registers_at_reset();
      for (int k = 0; k < 36; k++) begin
        register_known[k] = 1'b1;
        register_copy[k] = '0;
      end
    endfunction

    static task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                            output logic [1:0] response);
      int ticket;
      read_queue.push_back(address);
      reads_posted++;
      ticket = reads_posted;
      wait (reads_served >= ticket);
      data = read_data;
      response = read_response;
    endtask

    // Register access with the expected response
    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [1:0] expected = OKAY);
      logic [1:0] response;
      axi_write(address, data, 4'hF, response);
      if (response !== expected && !axi_pin_low) begin
        fail($sformatf("write of 0x%03h answered %b, expected %b", address, response, expected));
      end
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== OKAY && !axi_pin_low) begin
        fail($sformatf("read of 0x%03h answered %b", address, response));
      end
    endtask

    // Read so that the data shows the state after an AXI edge. A read accepted
    // one AXI cycle before that edge does, because the read returns the value
    // that a write on the same handshake edge would give.
    static task automatic read_state(input longint target, input logic [11:0] address,
                                     output logic [31:0] data);
      wait_edge(target - CORE_PER_AXI - 3);
      reg_read(address, data);
      if (read_edge != target - CORE_PER_AXI) begin
        fail($sformatf("read of 0x%03h accepted on edge %0d, not %0d, so its bound is not checked",
                       address, read_edge, target - CORE_PER_AXI));
      end
    endtask

    // Post a write so that it takes effect on an AXI edge if the slave is ready
    static task automatic write_on_edge(input longint effect, input logic [11:0] address,
                                        input logic [31:0] data, output logic [1:0] response);
      wait_edge(effect - CORE_PER_AXI - 3);
      axi_write(address, data, 4'hF, response, TOGETHER);
    endtask

    static task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFFFFFF);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, data,
                       expected, mask));
      end
    endtask

    // Resets
    static task automatic core_reset_assert();
      core_reset_request = 1'b0;
      wait (rst_n === 1'b0);
      load_watch_edge = NEVER;
    endtask

    static task automatic core_reset_release();
      core_reset_request = 1'b1;
      wait (rst_n === 1'b1);
    endtask

    static task automatic axi_reset_assert();
      axi_reset_request = 1'b0;
      wait (axi_rst_n === 1'b0);
    endtask

    static task automatic axi_reset_release();
      axi_reset_request = 1'b1;
      wait (axi_rst_n === 1'b1);
    endtask

    // Pulse the core reset for its minimum length and disarm the stream
    // agents once it has taken hold
    static task automatic core_reset_pulse(input int cycles = RESET_CYCLES);
      core_reset_assert();
      wait_core(RESET_SETTLE);
      sink_armed = 1'b0;
      source_clear();
      wait_core(cycles - RESET_SETTLE - 1);
      core_reset_release();
    endtask

    static task automatic axi_reset_pulse(input int cycles = RESET_CYCLES);
      axi_reset_assert();
      wait_axi(cycles - 1);
      axi_reset_release();
      registers_at_reset();
    endtask

    static task automatic both_reset_pulse();
      fork
        axi_reset_pulse();
        core_reset_pulse();
      join
    endtask

    // Wait until STATUS shows every bit of mask at value
    static task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                               input longint limit_cycles, output logic [31:0] status);
      longint deadline;
      deadline = core_edge + limit_cycles;
      forever begin
        reg_read(REG_STATUS, status);
        if ((status & mask) === (value & mask)) begin
          return;
        end
        if (core_edge > deadline) begin
          fail($sformatf("STATUS still %h after %0d cycles, waiting for %h under mask %h",
                         status, limit_cycles, value, mask));
          return;
        end
        wait_axi($urandom_range(16, 4));
      end
    endtask

    static task automatic wait_ready();
      logic [31:0] status;
      wait_status(32'h1, 32'h1, 2 * SWEEP_CYCLES + 200, status);
    endtask

    static task automatic clear_status();
      reg_write(REG_STATUS, STICKY);
    endtask

    // Configuration of the current case
    // A register that already holds its value is not written again, which
    // keeps the sweeps short.
    static task automatic configure(input bit shuffle = 1'b0);
      int order [$];
      logic [31:0] value;
      for (int k = 0; k < 36; k++) begin
        order.push_back(k);
      end
      if (shuffle) begin
        order.shuffle();
      end
      foreach (order[k]) begin
        case (order[k])
          0: value = case_grid;
          1: value = case_cutoff_sq;
          2: value = case_alpha;
          3: value = case_ewald_k;
          default: value = case_counts[order[k] - 4];
        endcase
        if (!register_known[order[k]] || register_copy[order[k]] !== value) begin
          reg_write(order[k] < 4 ? REG_GRID + 12'(4 * order[k]) : REG_COUNT0 + 12'(4 * (order[k] - 4)),
                    value);
        end
      end
    endtask

    static task automatic check_configuration();
      reg_expect(REG_GRID, case_grid);
      reg_expect(REG_CUTOFF_SQ, case_cutoff_sq);
      reg_expect(REG_ALPHA, case_alpha);
      reg_expect(REG_EWALD_K, case_ewald_k);
      for (int word = 0; word < 32; word++) begin
        reg_expect(REG_COUNT0 + 12'(4 * word), case_counts[word]);
      end
    endtask

    // Write START and note the edge on which it takes effect
    static task automatic request_start();
      reg_write(REG_CTRL, {30'd0, irq_enable, 1'b1});
      start_edge = write_edge + CORE_PER_AXI;
      load_watch_edge = start_edge + CORE_PER_AXI * LOAD_STOP_AXI_CYCLES;
      load_ready_edge = NEVER;
      done_bound_checked = 1'b0;
    endtask

    // Write a configuration register unless it already holds the value
    static task automatic set_register(input logic [11:0] address, input logic [31:0] value);
      int index;
      index = config_index(address);
      if (index < 0 || !register_known[index] || register_copy[index] !== value) begin
        reg_write(address, value);
      end
    endtask

    // Check that the request was taken or refused within its bound
    // A request pending while the core is in reset counts from from_edge, the
    // latest edge on which the core leaves reset.
    static task automatic check_start(input bit taken, input int limit_axi = START_AXI_CYCLES,
                                      input longint from_edge = 0);
      logic [31:0] ctrl;
      logic [31:0] status;
      longint deadline;
      deadline = (from_edge > start_edge ? from_edge : start_edge) + CORE_PER_AXI * limit_axi;
      read_state(axi_edge_by(deadline), REG_CTRL, ctrl);
      if (ctrl[START] !== 1'b0) begin
        fail($sformatf("%s: START still set %0d AXI cycles after the START write took effect",
                       case_label, limit_axi));

        // Wait for the outcome all the same, so that the run can be checked
        while (ctrl[START] !== 1'b0 && core_edge < start_edge + 4000) begin
          reg_read(REG_CTRL, ctrl);
        end
        $display("START cleared %0d cycles after the START write took effect",
                 read_edge + CORE_PER_AXI - start_edge);
      end
      reg_read(REG_STATUS, status);
      if (taken && (status[ERROR] !== 1'b0 || (status[BUSY] !== 1'b1 && status[DONE] !== 1'b1))) begin
        fail($sformatf("%s: start not taken, STATUS %h", case_label, status));
      end
      if (!taken && status[ERROR] !== 1'b1) begin
        fail($sformatf("%s: start not refused, STATUS %h", case_label, status));
      end
      if (load_ready_edge == load_watch_edge) begin
        fail($sformatf("atom_in_ready still high %0d AXI cycles after the START write took effect",
                       LOAD_STOP_AXI_CYCLES));
      end
      if (!taken) begin
        load_watch_edge = NEVER;
      end
    endtask

    // Cycles to allow for a run of the current case, its start and its unload
    static function automatic longint run_allowance();
      return 4 * case_pairs + case_atoms * (20 + sink_stall_percent * sink_stall_burst / 100) + 4000;
    endfunction

    // Wait for a number of AXI cycles or until the last record is taken
    static task automatic wait_axi_or_last(input int cycles);
      repeat (cycles) begin
        if (sink_armed && sink_expected > 0 && sink_count == sink_expected) begin
          return;
        end
        axi_drive();
      end
    endtask

    // Poll until DONE, watching the running counters on the way. Every PAIRS
    // read must lie between the previous read and the final count. The reads
    // follow each other closely, so that a read 4,096 low falls below the one
    // before it.
    static task automatic wait_done(input longint limit_cycles);
      logic [31:0] status;
      logic [31:0] pairs;
      logic [31:0] cycles;
      logic [31:0] last_pairs = 0;
      logic [31:0] last_cycles = 0;
      longint deadline;
      deadline = core_edge + limit_cycles;
      forever begin
        if (sink_expected > 0 && sink_count == sink_expected) begin
          check_done_bound();
        end
        reg_read(REG_STATUS, status);
        if (status[DONE] === 1'b1) begin
          return;
        end
        if (status[BUSY] !== 1'b1 || status[READY] !== 1'b0) begin
          fail($sformatf("%s: STATUS %h during the run", case_label, status));
          return;
        end
        reg_read(REG_CYCLES, cycles);
        if (cycles < last_cycles) begin
          fail($sformatf("running CYCLES %0d after %0d", cycles, last_cycles));
        end
        last_cycles = cycles;
        for (int k = 0; k < 8 && sink_count < sink_expected; k++) begin
          reg_read(REG_PAIRS, pairs);
          if (pairs < last_pairs || pairs > case_pairs) begin
            fail($sformatf("running PAIRS %0d after %0d, final PAIRS %0d", pairs, last_pairs,
                           case_pairs));
          end
          last_pairs = pairs;
        end
        if (core_edge > deadline) begin
          fail($sformatf("%s: no DONE after %0d cycles, %0d of %0d records", case_label,
                         limit_cycles, sink_count, sink_expected));
          return;
        end
        wait_axi_or_last($urandom_range(16, 1));
      end
    endtask

    // BUSY clear and DONE set by the bound after the last record, read once
    static task automatic check_done_bound();
      logic [31:0] status;
      longint deadline;
      if (done_bound_checked) begin
        return;
      end
      done_bound_checked = 1'b1;
      deadline = axi_edge_by(sink_last_edge + CORE_PER_AXI * DONE_AXI_CYCLES);
      if (core_edge > deadline - CORE_PER_AXI - 3) begin
        return;
      end
      read_state(deadline, REG_STATUS, status);
      if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b1) begin
        fail($sformatf("%s: STATUS %h %0d AXI cycles after the last record", case_label, status,
                       DONE_AXI_CYCLES));
      end
    endtask

    static task automatic check_finished();
      logic [31:0] status;
      logic [31:0] pairs;
      logic [31:0] cycles;
      logic [31:0] ctrl;
      reg_read(REG_STATUS, status);
      if (status[4:0] !== 5'b00101) begin
        fail($sformatf("%s: STATUS %h after the run, expected READY and DONE", case_label, status));
      end
      reg_read(REG_CTRL, ctrl);
      if (ctrl !== {30'd0, irq_enable, 1'b0}) begin
        fail($sformatf("CTRL %h after the run", ctrl));
      end
      if (sink_count != case_atoms) begin
        fail($sformatf("%s: %0d force records, expected %0d", case_label, sink_count, case_atoms));
      end
      if (irq !== irq_enable) begin
        fail($sformatf("irq %b with DONE set and IRQ_EN %b", irq, irq_enable));
      end
      if (case_atoms > 0 && load_ready_edge <= sink_last_edge) begin
        fail($sformatf("atom_in_ready high at cycle %0d, before the unload ended at %0d",
                       load_ready_edge, sink_last_edge));
      end
      load_watch_edge = NEVER;

      // Counters
      reg_read(REG_PAIRS, pairs);
      reg_read(REG_CYCLES, cycles);
      measured_pairs = pairs;
      measured_cycles = cycles;
      if (pairs !== case_pairs[31:0]) begin
        fail($sformatf("%s: PAIRS %0d, expected %0d", case_label, pairs, case_pairs));
      end
      if (expected_cycles >= 0 && cycles !== expected_cycles[31:0]) begin
        fail($sformatf("%s: CYCLES %0d, expected %0d", case_label, cycles, expected_cycles));
      end
      expected_cycles = -1;
      if (case_atoms > 0) begin
        bench_cycles = sink_first_edge - start_edge;
        if (cycles + CYCLES_LESS_MIN > bench_cycles || cycles + CYCLES_LESS_MAX < bench_cycles) begin
          fail($sformatf("%s: CYCLES %0d outside %0d to %0d", case_label, cycles,
                         bench_cycles - CYCLES_LESS_MAX, bench_cycles - CYCLES_LESS_MIN));
        end
      end
      $display("%s: %0d records, PAIRS %0d, CYCLES %0d, bench count %0d, %0d mismatches",
               case_label, sink_count, pairs, cycles, bench_cycles, sink_mismatches);
    endtask

    // Clear DONE and check that irq falls
    static task automatic acknowledge_done();
      reg_write(REG_STATUS, 32'h1 << DONE);
      reg_expect(REG_STATUS, 32'h1, 32'h1F);
      if (irq !== 1'b0) begin
        fail("irq still high after DONE was cleared");
      end
    endtask

    // Load, configure and start a case, and check that the start is taken
    static task automatic start_case(input string name, input int run, input bit load);
      read_run(name, run);
      if (load) begin
        read_atoms(name);
        load_atoms(0, case_atoms);
        reg_expect(REG_LOADED, case_atoms);
      end
      configure($urandom_range(1));
      $display("%s: %0d atoms, %0d pairs expected", case_label, case_atoms, case_pairs);
      sink_arm(case_atoms);
      irq_seen = 1'b0;
      request_start();
      check_start(1'b1);
    endtask

    // Wait for DONE, check the run and clear DONE
    static task automatic finish_case(input int loaded_after = 0);
      wait_done(run_allowance());
      wait_edge(sink_last_edge + CORE_PER_AXI * DONE_AXI_CYCLES);
      check_finished();
      if (irq_enable && case_atoms > 0) begin
        if (!irq_seen || irq_rise_edge <= sink_last_edge
            || irq_rise_edge > sink_last_edge + CORE_PER_AXI * DONE_AXI_CYCLES) begin
          fail($sformatf("DONE (seen on irq at %0d) not within %0d AXI cycles of the last record at %0d",
                         irq_rise_edge, DONE_AXI_CYCLES, sink_last_edge));
        end
      end
      reg_expect(REG_LOADED, loaded_after);
      acknowledge_done();
      sink_armed = 1'b0;
    endtask

    static task automatic run_case(input string name, input int run, input bit load,
                                   input longint cycles = -1);
      start_case(name, run, load);
      expected_cycles = cycles;
      finish_case();
    endtask

    // Power-on reset with both resets at their minimum length
    static task automatic power_on();
      wait_axi(RESET_CYCLES);
      fork
        core_reset_release();
        axi_reset_release();
      join
      registers_at_reset();
      wait_core(2 * RESET_SETTLE + 2);
      xcheck_armed = 1'b1;
      wait_ready();
    endtask

    // Stream and bus traffic settings
    static task automatic traffic(input int gap_percent, input int gap_burst, input int stall_percent,
                           input int stall_burst);
      source_gap_percent = gap_percent;
      source_gap_burst = gap_burst;
      sink_stall_percent = stall_percent;
      sink_stall_burst = stall_burst;
    endtask

    `include "rse_tb_tests.svh"

  endclass

  // Drive and sample points of the bench's own processes
  // Every input of the design is driven from these module-level processes.
  // The simulator did not re-evaluate logic behind an input written after a
  // wait inside a class method, so the class only posts requests to them.
  task automatic core_drive();
    @(negedge clk);
  endtask

  task automatic core_sample();
    #0;
  endtask

  task automatic axi_drive();
    @(negedge clk);
    while (axi_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // Drop the signals of a transfer that the AXI reset cut off
  task automatic axi_abandon();
    axi_drive();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Core edge count
  always @(posedge clk) begin
    core_edge <= core_edge + 1;
  end

  // Reset pins
  initial begin : reset_pins
    forever begin
      @(negedge clk);
      if (rst_n !== core_reset_request) begin
        rst_n = core_reset_request;
        core_pin_low = !core_reset_request;
        if (core_pin_low) begin
          core_fall = core_edge;
        end else begin
          core_rise = core_edge;
        end
      end
      if (axi_clk === 1'b0 && axi_rst_n !== axi_reset_request) begin
        axi_rst_n = axi_reset_request;
        axi_pin_low = !axi_reset_request;
        if (axi_pin_low) begin
          axi_fall = core_edge;
        end else begin
          axi_rise = core_edge;
        end
      end
    end
  end

  // Offer queued atom records
  initial begin : atom_source
    static int gap = 0;
    static bit fired = 1'b0;
    forever begin
      core_drive();
      if (fired) begin
        void'(source_queue.pop_front());
        fired = 1'b0;
      end
      if (source_flush) begin
        source_queue.delete();
        atom_in_valid = 1'b0;
        gap = 0;
        source_flush = 1'b0;
      end
      if (atom_in_valid && source_queue.size() > 0) begin
        atom_in_data = source_queue[0];
      end else if (source_queue.size() > 0 && gap == 0) begin
        if ($urandom_range(99) < source_gap_percent) begin
          gap = $urandom_range(source_gap_burst, 1);
          atom_in_valid = 1'b0;
        end else begin
          atom_in_valid = 1'b1;
          atom_in_data = source_queue[0];
        end
      end else begin
        atom_in_valid = 1'b0;
        if (gap > 0) begin
          gap--;
        end
      end
      core_sample();
      if (atom_in_valid && atom_in_ready === 1'b1) begin
        fired = 1'b1;
        source_taken++;
      end
    end
  end

  // Take and compare force records
  initial begin : force_sink
    static int stall = 0;
    static bit held = 1'b0;
    logic [127:0] held_data;
    forever begin
      core_drive();
      if (sink_hold_last && sink_count == sink_expected - 1 && core_edge + 1 < sink_release_edge) begin
        force_out_ready = 1'b0;
      end else if (stall > 0) begin
        stall--;
        force_out_ready = 1'b0;
      end else if ($urandom_range(99) < sink_stall_percent) begin
        stall = $urandom_range(sink_stall_burst, 1) - 1;
        force_out_ready = 1'b0;
      end else begin
        force_out_ready = 1'b1;
      end
      core_sample();
      if (force_out_valid === 1'b1 && core_reset_acted) begin
        if (held && force_out_data !== held_data) begin
          Bench::fail("force record changed while it was held");
        end
        if (!sink_armed || sink_count >= sink_expected) begin
          Bench::fail($sformatf("force record offered outside an unload: %h", force_out_data));
          held = 1'b0;
        end else begin
          if (sink_count == 0 && sink_first_edge == 0) begin
            sink_first_edge = core_edge + 1;
          end
          if (force_out_ready) begin
            if (force_out_data !== force_mem[sink_count]) begin
              sink_mismatches++;
              Bench::fail($sformatf("%s slot %0d: force %h, expected %h", case_label, sink_count,
                             force_out_data, force_mem[sink_count]));
            end
            sink_count++;
            if (sink_count == sink_expected) begin
              sink_last_edge = core_edge + 1;
            end
            held = 1'b0;
          end else begin
            held = 1'b1;
            held_data = force_out_data;
          end
        end
      end else begin
        if (held && !Bench::core_unsettled()) begin
          Bench::fail("force_out_valid fell before the record was taken");
        end
        held = 1'b0;
      end
    end
  end

  // Core port checks and the rise of irq
  initial begin : core_checks
    forever begin
      core_drive();
      core_sample();
      if (Bench::core_held()) begin
        core_reset_acted = 1'b1;
      end
      if (Bench::core_held() || (!core_pin_low && core_edge < core_rise + SWEEP_CYCLES)) begin
        if (atom_in_ready === 1'b1) begin
          Bench::fail("atom_in_ready high during the core reset or the clear sweep");
        end
      end
      if (Bench::core_held() && force_out_valid === 1'b1) begin
        Bench::fail("force_out_valid high during the core reset");
      end
      if (xcheck_armed && !Bench::core_unsettled()) begin
        if ($isunknown(atom_in_ready) || $isunknown(force_out_valid)) begin
          Bench::fail("unknown value on atom_in_ready or force_out_valid");
        end
      end
      if (atom_in_ready === 1'b1 && core_edge >= load_watch_edge && load_ready_edge == NEVER) begin
        load_ready_edge = core_edge;
      end

      // Note the rise of irq
      if (irq === 1'b1 && !irq_seen) begin
        irq_seen = 1'b1;
        irq_rise_edge = core_edge;
      end
    end
  end

  // Check the AXI handshakes
  initial begin : axi_checks
    static int aw_taken = 0;
    static int w_taken = 0;
    static bit b_held = 1'b0;
    static bit r_held = 1'b0;
    logic [1:0] b_resp;
    logic [33:0] r_word;
    forever begin
      axi_drive();
      core_sample();
      if (Bench::axi_held()) begin
        axi_reset_acted = 1'b1;
        aw_taken = 0;
        w_taken = 0;
        axi_writes_open = 0;
        axi_reads_open = 0;
        b_held = 1'b0;
        r_held = 1'b0;
        if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) begin
          Bench::fail("AXI ready high during the AXI reset");
        end
        if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
          Bench::fail("AXI response valid during the AXI reset");
        end
      end else if (axi_reset_acted) begin
        if (xcheck_armed && !Bench::axi_unsettled()) begin
          if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
            Bench::fail("unknown value on an AXI ready or valid, or on irq");
          end
        end
        if (axi_pin_low) begin
          b_held = 1'b0;
          r_held = 1'b0;
        end
        if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_resp)) begin
          Bench::fail("write response changed before it was taken");
        end
        if (r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_word)) begin
          Bench::fail("read response changed before it was taken");
        end
        if (s_axi_bvalid === 1'b1 && axi_writes_open == 0) begin
          Bench::fail("write response without a write");
        end
        if (s_axi_rvalid === 1'b1 && axi_reads_open == 0) begin
          Bench::fail("read response without a read");
        end
        b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
        b_resp = s_axi_bresp;
        r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
        r_word = {s_axi_rresp, s_axi_rdata};
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          aw_taken++;
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
          w_taken++;
        end
        while (aw_taken > 0 && w_taken > 0) begin
          aw_taken--;
          w_taken--;
          axi_writes_open++;
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          axi_writes_open--;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          axi_reads_open++;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          axi_reads_open--;
        end
      end
    end
  end

  // Serve the write requests
  initial begin : axi_write_service
    write_request_t request;
    bit address_done;
    bit data_done;
    int address_start;
    int data_start;
    int ready_delay;
    int tick;
    bit finished;
    forever begin
      wait (write_queue.size() > 0);
      request = write_queue.pop_front();
      address_done = 1'b0;
      data_done = 1'b0;
      address_start = 0;
      data_start = 0;
      tick = 0;
      finished = 1'b0;
      write_response = 2'bxx;
      if (request.order == ANY_ORDER) begin
        request.order = $urandom_range(2);
      end
      if (request.order == ADDRESS_FIRST) begin
        data_start = $urandom_range(3, 1);
      end else if (request.order == DATA_FIRST) begin
        address_start = $urandom_range(3, 1);
      end

      // Address and data
      while (!finished && !(address_done && data_done)) begin
        axi_drive();
        s_axi_awaddr = request.address;
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobes;
        s_axi_awvalid = !address_done && tick >= address_start;
        s_axi_wvalid = !data_done && tick >= data_start;
        s_axi_bready = 1'b0;
        core_sample();
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          address_done = 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
          data_done = 1'b1;
        end
        if (address_done && data_done) begin
          write_edge = core_edge + 1;
        end
        tick++;
        if (axi_pin_low) begin
          axi_abandon();
          finished = 1'b1;
        end else if (tick > axi_timeout + address_start + data_start) begin
          Bench::fail($sformatf("write of 0x%03h not accepted", request.address));
          axi_abandon();
          finished = 1'b1;
        end
      end

      // Response
      ready_delay = $urandom_range(3) == 0 ? $urandom_range(4, 1) : 0;
      tick = 0;
      while (!finished) begin
        axi_drive();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = tick >= ready_delay;
        core_sample();
        tick++;
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          write_response = s_axi_bresp;
          finished = 1'b1;
          axi_drive();
          s_axi_bready = 1'b0;
        end else if (axi_pin_low) begin
          axi_abandon();
          finished = 1'b1;
        end else if (tick > axi_timeout) begin
          Bench::fail($sformatf("no response to the write of 0x%03h", request.address));
          axi_abandon();
          finished = 1'b1;
        end
      end
      writes_served++;
    end
  end

  // Serve the read requests
  initial begin : axi_read_service
    logic [11:0] address;
    int ready_delay;
    int tick;
    bit finished;
    bit accepted;
    forever begin
      wait (read_queue.size() > 0);
      address = read_queue.pop_front();
      read_data = 'x;
      read_response = 2'bxx;
      tick = 0;
      finished = 1'b0;
      accepted = 1'b0;

      // Address
      while (!finished && !accepted) begin
        axi_drive();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b0;
        core_sample();
        tick++;
        if (s_axi_arready === 1'b1) begin
          read_edge = core_edge + 1;
          accepted = 1'b1;
        end else if (axi_pin_low) begin
          axi_abandon();
          finished = 1'b1;
        end else if (tick > axi_timeout) begin
          Bench::fail($sformatf("read of 0x%03h not accepted", address));
          axi_abandon();
          finished = 1'b1;
        end
      end

      // Data
      ready_delay = $urandom_range(3) == 0 ? $urandom_range(4, 1) : 0;
      tick = 0;
      while (!finished) begin
        axi_drive();
        s_axi_arvalid = 1'b0;
        s_axi_rready = tick >= ready_delay;
        core_sample();
        tick++;
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          finished = 1'b1;
          axi_drive();
          s_axi_rready = 1'b0;
        end else if (axi_pin_low) begin
          axi_abandon();
          finished = 1'b1;
        end else if (tick > axi_timeout) begin
          Bench::fail($sformatf("no data for the read of 0x%03h", address));
          axi_abandon();
          finished = 1'b1;
        end
      end
      reads_served++;
    end
  end

  // Run the selected test
  initial begin : main
    static string case_name = "random";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "arith";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("errors=%d", error_limit));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    Bench::power_on();

    // Return-path stalls inside a tile (DR-1) are covered by the tile's own
    // bench, which holds force_ready low for long stretches. The top cannot
    // stall a tile's returns from its ports.
    case (test_name)
      "arith": Bench::test_arith();
      "stalls": Bench::test_stalls(case_name);
      "sizes": Bench::test_sizes();
      "tail": Bench::test_tail();
      "hotspot": Bench::test_hotspot();
      "resets": Bench::test_resets();
      "crossing": Bench::test_crossing();
      "axi": Bench::test_axi();
      "collisions": Bench::test_collisions();
      "workload": Bench::test_workload();
      "xcheck": Bench::test_xcheck();
      default: Bench::fail($sformatf("unknown test %s", test_name));
    endcase
    Bench::wait_core(64);
    Bench::finish_bench();
  end

  // Stop a run that hangs
  initial begin : watchdog
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (core_edge > watchdog_cycles);
    Bench::fail($sformatf("watchdog: %s still running after %0d core cycles", test_name,
                          watchdog_cycles));
    Bench::finish_bench();
  end

endmodule
