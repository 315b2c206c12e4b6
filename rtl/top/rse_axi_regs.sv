// AXI4-Lite register block

module rse_axi_regs (
  input  logic          axi_clk,
  input  logic          rst_n,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          irq,

  output logic          start_req,
  input  logic          start_ack,
  input  logic          start_taken,
  input  logic          core_ready,
  input  logic          core_busy,
  input  logic          done_req,
  output logic          done_ack,

  output logic [3:0]    cfg_nx,
  output logic [3:0]    cfg_ny,
  output logic [3:0]    cfg_nz,
  output logic [31:0]   cfg_cutoff_sq,
  output logic [15:0]   cfg_alpha,
  output logic [15:0]   cfg_ewald_k,
  output logic [1023:0] cfg_counts,

  input  logic [31:0]   pairs,
  input  logic [31:0]   cycles,
  input  logic [11:0]   loaded
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ID = 10'h002;
  localparam logic [9:0] ADDR_TILES = 10'h003;
  localparam logic [9:0] ADDR_GRID = 10'h004;
  localparam logic [9:0] ADDR_CUTOFF_SQ = 10'h005;
  localparam logic [9:0] ADDR_ALPHA = 10'h006;
  localparam logic [9:0] ADDR_EWALD_K = 10'h007;
  localparam logic [9:0] ADDR_PAIRS = 10'h008;
  localparam logic [9:0] ADDR_CYCLES = 10'h009;
  localparam logic [9:0] ADDR_LOADED = 10'h00A;
  localparam logic [31:0] ID_VALUE = 32'h5253_4501;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Ignore the byte offset within a word
  logic unused_byte_offset;

  assign unused_byte_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Hold the write address and data
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_go;

  assign s_axi_awready = rst_n && !aw_held && !s_axi_bvalid;
  assign s_axi_wready = rst_n && !w_held && !s_axi_bvalid;
  assign write_go = aw_held && w_held;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
    end else if (write_go) begin
      aw_held <= 1'b0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      aw_held <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      w_held <= 1'b0;
    end else if (write_go) begin
      w_held <= 1'b0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      w_held <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // Decode the write
  logic [31:0] w_mask;
  logic        config_locked;
  logic        is_config;
  logic        config_write;
  logic        ctrl_write;
  logic        status_write;

  assign w_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign is_config = (aw_word >= ADDR_GRID && aw_word <= ADDR_EWALD_K) || aw_word[9:5] == 5'b00010;
  assign config_write = write_go && is_config && !config_locked;
  assign ctrl_write = write_go && aw_word == ADDR_CTRL;
  assign status_write = write_go && aw_word == ADDR_STATUS;

  // Answer the write
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= (is_config && config_locked) ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Store the configuration
  logic [31:0] grid_word;
  logic [31:0] count_word [32];

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      grid_word <= '0;
      cfg_cutoff_sq <= '0;
      cfg_alpha <= '0;
      cfg_ewald_k <= '0;
    end else if (config_write) begin
      case (aw_word)
        ADDR_GRID: grid_word <= (grid_word & ~w_mask) | (w_data & w_mask & 32'h000F_0F0F);
        ADDR_CUTOFF_SQ: cfg_cutoff_sq <= (cfg_cutoff_sq & ~w_mask) | (w_data & w_mask);
        ADDR_ALPHA: cfg_alpha <= (cfg_alpha & ~w_mask[15:0]) | (w_data[15:0] & w_mask[15:0]);
        ADDR_EWALD_K: cfg_ewald_k <= (cfg_ewald_k & ~w_mask[15:0]) | (w_data[15:0] & w_mask[15:0]);
        default: ;
      endcase
    end
  end

  for (genvar w = 0; w < 32; w++) begin : g_count
    logic select;

    assign select = config_write && aw_word == 10'h040 + 10'(w);

    always_ff @(posedge axi_clk) begin
      if (!rst_n) begin
        count_word[w] <= '0;
      end else if (select) begin
        count_word[w] <= (count_word[w] & ~w_mask) | (w_data & w_mask);
      end
    end

    assign cfg_counts[32*w +: 32] = count_word[w];
  end

  assign cfg_nx = grid_word[3:0];
  assign cfg_ny = grid_word[11:8];
  assign cfg_nz = grid_word[19:16];

  // Sample the core status without a reset, so that BUSY locks the
  // configuration from the first cycle after an AXI reset
  logic ready_seen;
  logic busy_seen;

  always_ff @(posedge axi_clk) begin
    ready_seen <= core_ready;
    busy_seen <= core_busy;
  end

  // Request a run
  logic start_pending;
  logic start_result;
  logic run_owned;
  logic done_event;
  logic abort_event;

  assign start_result = start_req && start_ack;
  assign config_locked = start_pending || busy_seen;

  // A start written as the last one settles is a new request
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (ctrl_write && w_strb[0] && w_data[0]) begin
      start_pending <= 1'b1;
    end else if (start_result) begin
      start_pending <= 1'b0;
    end
  end

  // Raise the request level
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      start_req <= 1'b0;
    end else if (start_result) begin
      start_req <= 1'b0;
    end else if (start_pending && !start_ack) begin
      start_req <= 1'b1;
    end
  end

  // Acknowledge the completion
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      done_ack <= 1'b0;
    end else begin
      done_ack <= done_req;
    end
  end

  // A run started before an AXI reset is not owned, so it sets no DONE
  assign done_event = run_owned && done_req && !done_ack;
  assign abort_event = run_owned && !core_busy && !done_req;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      run_owned <= 1'b0;
    end else if (start_result && start_taken) begin
      run_owned <= 1'b1;
    end else if (done_event || abort_event) begin
      run_owned <= 1'b0;
    end
  end

  // Update control and status
  logic irq_enable;
  logic status_done;
  logic status_error;
  logic status_aborted;
  logic clear_done;
  logic clear_error;
  logic clear_aborted;

  assign clear_done = status_write && w_strb[0] && w_data[2];
  assign clear_error = status_write && w_strb[0] && w_data[3];
  assign clear_aborted = status_write && w_strb[0] && w_data[4];

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (ctrl_write && w_strb[0]) begin
      irq_enable <= w_data[1];
    end
  end

  // A set in the cycle of a clear wins, so no event is lost
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_aborted <= 1'b0;
    end else begin
      if (done_event) begin
        status_done <= 1'b1;
      end else if (clear_done) begin
        status_done <= 1'b0;
      end
      if (start_result && !start_taken) begin
        status_error <= 1'b1;
      end else if (clear_error) begin
        status_error <= 1'b0;
      end
      if (abort_event) begin
        status_aborted <= 1'b1;
      end else if (clear_aborted) begin
        status_aborted <= 1'b0;
      end
    end
  end

  assign irq = irq_enable && (status_done || status_error || status_aborted);

  // Take the read address
  logic       ar_held;
  logic [9:0] ar_word;
  logic       read_go;
  logic [31:0] read_value;

  assign s_axi_arready = rst_n && !ar_held && !s_axi_rvalid;
  assign s_axi_rresp = RESP_OKAY;

  // Hold the read back one cycle behind a write, so a read and a write
  // that arrive together return the written value
  assign read_go = ar_held && !write_go;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
    end else if (read_go) begin
      ar_held <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      ar_held <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    case (ar_word)
      ADDR_CTRL: read_value = {30'd0, irq_enable, start_pending};
      ADDR_STATUS: read_value = {27'd0, status_aborted, status_error, status_done, busy_seen, ready_seen};
      ADDR_ID: read_value = ID_VALUE;
      ADDR_TILES: read_value = 32'(rse_pkg::TILES);
      ADDR_GRID: read_value = grid_word;
      ADDR_CUTOFF_SQ: read_value = cfg_cutoff_sq;
      ADDR_ALPHA: read_value = {16'd0, cfg_alpha};
      ADDR_EWALD_K: read_value = {16'd0, cfg_ewald_k};
      ADDR_PAIRS: read_value = pairs;
      ADDR_CYCLES: read_value = cycles;
      ADDR_LOADED: read_value = {20'd0, loaded};
      default: begin
        if (ar_word[9:5] == 5'b00010) begin
          read_value = count_word[ar_word[4:0]];
        end
      end
    endcase
  end

  // Return the read data
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_go) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_go) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
