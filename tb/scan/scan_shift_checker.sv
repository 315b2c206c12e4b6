// Scan shift checker

module scan_shift_checker #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit polarity [CHAINS];
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_known [CHAINS];

  initial begin
    string chains_file;
    int pattern_bits;
    int seed;
    int longest;
    int cycles;
    int file;
    int failed_chains;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan: no +chains= file of chain lengths");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", chains_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_length;
      int chain_polarity;
      if ($fscanf(file, "%d %d\n", chain_length, chain_polarity) != 2) begin
        $fatal(1, "scan: %s holds fewer than %0d chains", chains_file, CHAINS);
      end
      length[chain] = chain_length;
      polarity[chain] = chain_polarity[0];
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    if (!$feof(file)) begin
      int extra_length;
      int extra_polarity;
      if ($fscanf(file, "%d %d\n", extra_length, extra_polarity) == 2) begin
        $fatal(1, "scan: %s holds more than %0d chains", chains_file, CHAINS);
      end
    end
    $fclose(file);

    // Unload one whole load of the longest chain unless told otherwise
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = longest;
    end
    cycles = longest + pattern_bits;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Prepare the pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = $urandom() & 1;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_known[chain] = -1;
    end

    // Shift, checking each output half a period after every rising edge
    // After n rising edges a chain of L flops shows bit n - L of its input.
    for (int edges = 0; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edges;
        end
        if (edges >= length[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ polarity[chain])) begin
            mismatches[chain]++;
          end
        end
        if (edges < cycles) begin
          scan_in[chain] = pattern[chain][edges];
        end
      end
      if (edges > 0 && edges % 500 == 0) begin
        $display("scan: %0d of %0d shift cycles", edges, cycles);
      end
      if (edges < cycles) begin
        @(negedge clk);
      end
    end

    // Report every chain
    // Every flop starts unknown, so an output that is known before the
    // chain's length in edges has a shorter path from its input.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_failed;
      chain_failed = mismatches[chain] != 0 || unknowns[chain] != 0
        || first_known[chain] != length[chain] || checked[chain] < pattern_bits;
      $display("scan: chain %0d length %0d %s, %0d bits checked, %0d wrong, %0d unknown, known from edge %0d %s",
               chain, length[chain], polarity[chain] ? "inverted" : "true", checked[chain],
               mismatches[chain], unknowns[chain], first_known[chain], chain_failed ? "FAIL" : "pass");
      if (chain_failed) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan: %0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
