// Pair pipeline unit testbench

module rse_pair_pipe_tb;

  localparam int TAG_W = 18;
  localparam int MAX_PAIRS = 1 << TAG_W;
  localparam int MAX_GROUPS = 1024;
  localparam int LATENCY = rse_pkg::PAIR_PIPE_LATENCY;
  localparam int REPORT_EVERY = 20000;
  localparam int MAX_MESSAGES = 10;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             in_valid = 1'b0;
  logic [TAG_W-1:0] in_tag = '0;
  logic      [23:0] home_x = '0;
  logic      [23:0] home_y = '0;
  logic      [23:0] home_z = '0;
  logic      [15:0] home_q = '0;
  logic      [23:0] nbr_x = '0;
  logic      [23:0] nbr_y = '0;
  logic      [23:0] nbr_z = '0;
  logic      [15:0] nbr_q = '0;
  logic      [31:0] cfg_cutoff_sq = '0;
  logic      [15:0] cfg_alpha = '0;
  logic      [15:0] cfg_ewald_k = '0;
  logic             out_valid;
  logic [TAG_W-1:0] out_tag;
  logic      [23:0] out_fx;
  logic      [23:0] out_fy;
  logic      [23:0] out_fz;

  logic [247:0] pairs [MAX_PAIRS];
  logic  [95:0] groups [MAX_GROUPS];
  longint       issue_cycle [MAX_PAIRS];
  bit           expected [MAX_PAIRS];
  longint       cycle = 0;
  int           issued = 0;
  int           received = 0;
  int           passed = 0;
  int           failed = 0;
  int           messages = 0;
  bit           reset_check = 1'b0;

  rse_pair_pipe #(
    .TAG_W(TAG_W)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .home_x       (home_x),
    .home_y       (home_y),
    .home_z       (home_z),
    .home_q       (home_q),
    .nbr_x        (nbr_x),
    .nbr_y        (nbr_y),
    .nbr_z        (nbr_z),
    .nbr_q        (nbr_q),
    .cfg_cutoff_sq(cfg_cutoff_sq),
    .cfg_alpha    (cfg_alpha),
    .cfg_ewald_k  (cfg_ewald_k),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_fx       (out_fx),
    .out_fy       (out_fy),
    .out_fz       (out_fz)
  );

  always #1 clk = ~clk;

  // Count cycles for the latency check
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count a failure and show the first few
  function automatic void fail(string message);
    failed++;
    if (messages < MAX_MESSAGES) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    messages++;
  endfunction

  // Compare every result with its vector, away from the clock edge
  always @(negedge clk) begin
    if (rst_n && $isunknown(out_valid)) begin
      fail("out_valid is unknown after the reset");
    end
    if (out_valid) begin
      if (reset_check) begin
        fail("a pair came out after the reset");
      end else if (!expected[out_tag]) begin
        fail($sformatf("unexpected tag %0d", out_tag));
      end else begin
        expected[out_tag] = 1'b0;
        received++;
        if (cycle - issue_cycle[out_tag] != longint'(LATENCY)) begin
          fail($sformatf("pair %0d took %0d cycles", out_tag, cycle - issue_cycle[out_tag]));
        end else if ({out_fx, out_fy, out_fz} != pairs[out_tag][71:0]) begin
          fail($sformatf("pair %0d force %h %h %h, model %h %h %h", out_tag, out_fx, out_fy, out_fz,
                         pairs[out_tag][71:48], pairs[out_tag][47:24], pairs[out_tag][23:0]));
        end else begin
          passed++;
        end
        if (received % REPORT_EVERY == 0) begin
          $display("checked %0d pairs, %0d failed", received, failed);
        end
      end
    end
  end

  // Drive every input on the falling edge, and leave at least one idle cycle
  // after each pair, as the tile's issue does
  task automatic drive(input int index);
    in_valid = 1'b1;
    in_tag = TAG_W'(index);
    {home_x, home_y, home_z, home_q, nbr_x, nbr_y, nbr_z, nbr_q} = pairs[index][247:72];
    expected[index] = 1'b1;
    issue_cycle[index] = cycle;
    issued++;
    @(negedge clk);
    in_valid = 1'b0;
    @(negedge clk);
  endtask

  // Wait for every pair in flight
  task automatic drain();
    int waited = 0;
    while (received < issued && waited < LATENCY + 16) begin
      @(negedge clk);
      waited++;
    end
    if (received < issued) begin
      fail($sformatf("%0d pairs did not come out", issued - received));
      received = issued;
    end
  endtask

  initial begin
    string pairs_file;
    string groups_file;
    int group;
    int first;
    int count;

    if (!$value$plusargs("pairs=%s", pairs_file) || !$value$plusargs("groups=%s", groups_file)) begin
      $fatal(1, "give +pairs=FILE and +groups=FILE");
    end
    $readmemh(groups_file, groups);
    $readmemh(pairs_file, pairs);

    // Hold the reset long enough for the pipeline's checks to start
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Run each group under its own configuration, with issue gaps of two,
    // three and from two to five cycles
    group = 0;
    first = 0;
    while (groups[group][31:0] != 32'd0) begin
      count = int'(groups[group][31:0]);
      cfg_cutoff_sq = groups[group][95:64];
      cfg_alpha = groups[group][63:48];
      cfg_ewald_k = groups[group][47:32];
      @(negedge clk);
      for (int index = first; index < first + count; index++) begin
        case (group % 3)
          1: @(negedge clk);
          2: repeat ($urandom_range(0, 3)) @(negedge clk);
          default: ;
        endcase
        drive(index);
      end
      drain();
      first += count;
      group++;
    end
    $display("ran %0d groups of %0d pairs", group, first);

    // Check that a reset clears the pairs in flight
    for (int index = 0; index < 8; index++) begin
      drive(index);
    end
    repeat (LATENCY / 2) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    reset_check = 1'b1;
    rst_n = 1'b1;
    repeat (LATENCY + 8) @(negedge clk);
    if (failed == 0) begin
      $display("reset cleared the pairs in flight");
    end

    $display("pair_pipe: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "pair pipeline test failed");
    end
    $finish;
  end

endmodule
