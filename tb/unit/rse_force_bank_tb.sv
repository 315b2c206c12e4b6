// Force bank and unload testbench

`timescale 1ps / 1ps

module rse_force_bank_tb;

  localparam int BANKS = 8;
  localparam int SLOTS = 2048;

  logic clk = 1'b0;

  initial begin
    forever #355 clk = ~clk;
  end

  logic rst_n = 1'b0;
  logic returns_enable = 1'b0;
  logic clear_valid = 1'b0;
  logic [7:0] clear_addr = '0;

  logic [BANKS-1:0]     ret_valid = '0;
  logic [BANKS-1:0]     ret_ready;
  logic [7:0]           ret_addr [BANKS];
  logic [23:0]          ret_fx [BANKS];
  logic [23:0]          ret_fy [BANKS];
  logic [23:0]          ret_fz [BANKS];
  logic [BANKS-1:0]     bank_idle;
  logic [BANKS-1:0]     unload_read;
  logic [7:0]           unload_addr;
  logic [120*BANKS-1:0] unload_data;

  logic         unload_start = 1'b0;
  logic [11:0]  unload_total = '0;
  logic         unload_done;
  logic         record_valid;
  logic         record_ready;
  logic [127:0] record_data;
  logic         port_empty;
  logic         force_out_valid;
  logic         force_out_ready = 1'b0;
  logic [127:0] force_out_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rse_force_bank u_force_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .returns_enable (returns_enable),
      .ret_valid      (ret_valid[b]),
      .ret_ready      (ret_ready[b]),
      .ret_addr       (ret_addr[b]),
      .ret_fx         (ret_fx[b]),
      .ret_fy         (ret_fy[b]),
      .ret_fz         (ret_fz[b]),
      .clear_valid    (clear_valid),
      .clear_addr     (clear_addr),
      .unload_read    (unload_read[b]),
      .unload_addr    (unload_addr),
      .unload_data    (unload_data[120*b +: 120]),
      .idle           (bank_idle[b])
    );
  end

  rse_unload u_unload (
    .clk          (clk),
    .rst_n        (rst_n),
    .unload_start (unload_start),
    .unload_total (unload_total),
    .unload_done  (unload_done),
    .bank_read    (unload_read),
    .bank_addr    (unload_addr),
    .bank_data    (unload_data),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .port_empty   (port_empty)
  );

  rse_skid_buffer #(
    .WIDTH (128)
  ) u_force_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (record_valid),
    .in_ready  (record_ready),
    .in_data   (record_data),
    .out_valid (force_out_valid),
    .out_ready (force_out_ready),
    .out_data  (force_out_data),
    .empty     (port_empty)
  );

  // Expected sums per slot, 40 bits an axis
  logic [39:0] expect_x [SLOTS];
  logic [39:0] expect_y [SLOTS];
  logic [39:0] expect_z [SLOTS];
  int errors = 0;
  int taken [BANKS];

  function automatic logic [39:0] extend(input logic [23:0] value);
    return {{16{value[23]}}, value};
  endfunction

  // Count taken returns into the model, judged before the edge
  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (ret_valid[b] && ret_ready[b]) begin
        int slot;
        slot = 8 * int'(ret_addr[b]) + b;
        expect_x[slot] = expect_x[slot] + extend(ret_fx[b]);
        expect_y[slot] = expect_y[slot] + extend(ret_fy[b]);
        expect_z[slot] = expect_z[slot] + extend(ret_fz[b]);
        taken[b]++;
      end
    end
  end

  // Send returns to one bank; a zero gap keeps valid high throughout
  task automatic send(input int b, input int count, input int slot_pick, input int gap);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1;
      ret_valid[b] = 1'b1;
      case (slot_pick)
        0: ret_addr[b] = 8'd40;
        1: ret_addr[b] = (n % 2 == 0) ? 8'd40 : 8'd41;
        2: ret_addr[b] = (n % 3 == 2) ? 8'd7 : 8'd40;
        default: ret_addr[b] = 8'($urandom_range(0, 255));
      endcase
      ret_fx[b] = 24'($urandom);
      ret_fy[b] = (n % 2 == 0) ? 24'h800000 : 24'h7FFFFF;
      ret_fz[b] = 24'($urandom_range(0, 3)) - 24'd2;
      do begin
        @(negedge clk);
      end while (!ret_ready[b]);
      @(posedge clk);
      #1;
      if (gap > 0) begin
        ret_valid[b] = 1'b0;
        repeat ($urandom_range(0, gap)) @(posedge clk);
      end
    end
    #1 ret_valid[b] = 1'b0;
  endtask

  // Unload slots 0 to count-1 and compare, with a random ready
  task automatic unload_and_check(input int count, input bit expect_zero);
    int slot = 0;
    #1;
    unload_total = 12'(count);
    unload_start = 1'b1;
    @(posedge clk);
    #1 unload_start = 1'b0;
    while (slot < count) begin
      force_out_ready = $urandom_range(0, 3) != 0;
      @(negedge clk);
      if (force_out_valid && force_out_ready) begin
        logic [127:0] want;
        want = expect_zero ? '0 : {8'd0, expect_z[slot], expect_y[slot], expect_x[slot]};
        if (force_out_data !== want) begin
          $error("slot %0d: got %h, expected %h", slot, force_out_data, want);
          errors++;
        end
        slot++;
      end
      @(posedge clk);
      #1;
    end
    force_out_ready = 1'b0;
    while (!unload_done) begin
      @(posedge clk);
      #1;
    end
    @(posedge clk);
    #1;
  endtask

  // Steady stream rate on bank 0: one return every other cycle
  int stream_cycles = 0;
  int stream_taken = 0;

  always @(negedge clk) begin
    if (ret_valid[0] && returns_enable) begin
      stream_cycles++;
      if (ret_ready[0]) stream_taken++;
    end
  end

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      expect_x[s] = '0;
      expect_y[s] = '0;
      expect_z[s] = '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      taken[b] = 0;
      ret_addr[b] = '0;
      ret_fx[b] = '0;
      ret_fy[b] = '0;
      ret_fz[b] = '0;
    end

    // Clear sweep over undefined contents
    $display("rse_force_bank_tb: clear sweep");
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int a = 0; a < 256; a++) begin
      clear_valid = 1'b1;
      clear_addr = 8'(a);
      @(posedge clk);
      #1;
    end
    clear_valid = 1'b0;
    repeat (4) @(posedge clk);
    unload_and_check(SLOTS, 1'b1);

    // Back-to-back returns to one slot, and to two and three slots in turn
    $display("rse_force_bank_tb: back-to-back returns");
    #1 returns_enable = 1'b1;
    repeat (2) @(posedge clk);
    fork
      send(0, 200, 0, 0);
      send(1, 200, 1, 0);
      send(2, 200, 2, 0);
      send(3, 100, 0, 3);
      send(4, 300, 3, 0);
      send(5, 300, 3, 2);
      send(6, 50, 0, 1);
      send(7, 300, 3, 1);
    join
    repeat (8) @(posedge clk);
    if (bank_idle !== '1) begin
      $error("banks not idle after the returns: %b", bank_idle);
      errors++;
    end
    #1 returns_enable = 1'b0;

    // One return every other cycle under a steady stream
    if (taken[0] != 200 || taken[4] != 300) begin
      $error("returns taken: %0d and %0d", taken[0], taken[4]);
      errors++;
    end
    if (stream_cycles > 2 * stream_taken) begin
      $error("bank 0 took %0d returns in %0d cycles of valid, below one every other cycle", stream_taken,
             stream_cycles);
      errors++;
    end

    $display("rse_force_bank_tb: unload");
    unload_and_check(SLOTS, 1'b0);
    $display("rse_force_bank_tb: unload after clear behind");
    unload_and_check(SLOTS, 1'b1);

    // A short unload stops at its count
    $display("rse_force_bank_tb: partial unload");
    unload_and_check(13, 1'b1);
    unload_and_check(0, 1'b1);

    if (errors == 0) begin
      $display("rse_force_bank_tb: PASS");
    end else begin
      $display("rse_force_bank_tb: FAIL, %0d errors", errors);
      $fatal(1, "rse_force_bank_tb failed");
    end
    $finish;
  end

  final begin
    $display("rse_force_bank_tb: bank 0 took %0d returns in %0d cycles of valid", stream_taken, stream_cycles);
  end

  initial begin
    #50ms;
    $fatal(1, "rse_force_bank_tb: timeout");
  end

endmodule
