// Solvang-RSE top level

module rse_top
  import rse_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         atom_in_valid,
  output logic         atom_in_ready,
  input  logic [127:0] atom_in_data,

  output logic         force_out_valid,
  input  logic         force_out_ready,
  output logic [127:0] force_out_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANKS = 8;

  // Synchronize the resets
  logic core_rst_n;
  logic axi_core_rst_n;

  rse_reset_sync u_core_reset_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  rse_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .raw_rst_n (axi_rst_n),
    .rst_n     (axi_core_rst_n)
  );

  // Delay the core reset by three edges for the load path. A record taken on
  // the edge on which the core reset drops atom_in_ready is written to its
  // bank three edges later, so the port registers, the record count, the
  // write enable and the band register must keep it until then.
  logic [2:0] load_reset_delay;
  logic       load_rst_n;

  always_ff @(posedge clk) begin
    load_reset_delay <= {load_reset_delay[1:0], core_rst_n};
  end

  assign load_rst_n = load_reset_delay[2];

  // Connect the register block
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
  logic [11:0]   loaded;

  rse_axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .rst_n         (axi_core_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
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
    .loaded        (loaded)
  );

  logic             run_start;
  logic [3:0]       run_nx;
  logic [3:0]       run_ny;
  logic [3:0]       run_nz;
  logic [767:0]     run_counts;
  logic [31:0]      run_cutoff_sq;
  logic [15:0]      run_alpha;
  logic [15:0]      run_ewald_k;
  logic             returns_enable;
  logic             seq_done;
  logic             net_empty;
  logic [TILES-1:0] tile_idle;
  logic [BANKS-1:0] bank_idle;
  logic             seq_done_q;
  logic             net_empty_q;
  logic [TILES-1:0] tile_idle_q;
  logic [BANKS-1:0] bank_idle_q;
  logic [31:0]      pair_count;
  logic             load_enable;
  logic             clear_valid;
  logic [7:0]       clear_addr;
  logic             unload_start;
  logic [11:0]      unload_total;
  logic             unload_done;

  // Connect the run control
  rse_core_ctrl #(
    .TILES (TILES)
  ) u_core_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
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
    .seq_done       (seq_done_q),
    .net_empty      (net_empty_q),
    .tile_idle      (tile_idle_q),
    .bank_idle      (bank_idle_q),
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

  // Load the atoms
  logic [BANKS-1:0] load_write;
  logic [7:0]       load_addr;
  logic [127:0]     load_data;

  rse_load u_load (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .late_rst_n    (load_rst_n),
    .load_enable   (load_enable),
    .restart       (run_start),
    .atom_in_valid (atom_in_valid),
    .atom_in_ready (atom_in_ready),
    .atom_in_data  (atom_in_data),
    .write_enable  (load_write),
    .write_addr    (load_addr),
    .write_data    (load_data),
    .loaded        (loaded)
  );

  logic [BANKS-1:0]     unload_read;
  logic [7:0]           unload_addr;
  logic [120*BANKS-1:0] unload_data;
  logic                 record_valid;
  logic                 record_ready;
  logic [127:0]         record_data;
  logic                 port_empty;

  // Unload the forces
  rse_unload u_unload (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

  // Drive the force stream from registers beside its pins
  rse_skid_buffer #(
    .WIDTH (128)
  ) u_force_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (record_valid),
    .in_ready  (record_ready),
    .in_data   (record_data),
    .out_valid (force_out_valid),
    .out_ready (force_out_ready),
    .out_data  (force_out_data),
    .empty     (port_empty)
  );

  // Connect the sequencer and networks
  logic [BANKS-1:0]     atom_rd_en;
  logic [8*BANKS-1:0]   atom_rd_addr;
  logic [128*BANKS-1:0] atom_rd_data;
  logic [TILES-1:0]     tile_atom_valid;
  logic [TILES-1:0]     tile_atom_ready;
  logic [2*TILES-1:0]   tile_atom_kind;
  logic [4*TILES-1:0]   tile_atom_entry;
  logic [5*TILES-1:0]   tile_atom_pairs;
  logic [11*TILES-1:0]  tile_atom_slot;
  logic [24*TILES-1:0]  tile_atom_x;
  logic [24*TILES-1:0]  tile_atom_y;
  logic [24*TILES-1:0]  tile_atom_z;
  logic [16*TILES-1:0]  tile_atom_q;
  logic [TILES-1:0]     tile_force_valid;
  logic [TILES-1:0]     tile_force_ready;
  logic [11*TILES-1:0]  tile_force_slot;
  logic [24*TILES-1:0]  tile_force_fx;
  logic [24*TILES-1:0]  tile_force_fy;
  logic [24*TILES-1:0]  tile_force_fz;
  logic [BANKS-1:0]     ret_valid;
  logic [BANKS-1:0]     ret_ready;
  logic [8*BANKS-1:0]   ret_addr;
  logic [24*BANKS-1:0]  ret_fx;
  logic [24*BANKS-1:0]  ret_fy;
  logic [24*BANKS-1:0]  ret_fz;

  rse_interconnect #(
    .TILES (TILES)
  ) u_interconnect (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .run_start        (run_start),
    .run_nx           (run_nx),
    .run_ny           (run_ny),
    .run_nz           (run_nz),
    .run_counts       (run_counts),
    .atom_rd_en       (atom_rd_en),
    .atom_rd_addr     (atom_rd_addr),
    .atom_rd_data     (atom_rd_data),
    .tile_atom_valid  (tile_atom_valid),
    .tile_atom_ready  (tile_atom_ready),
    .tile_atom_kind   (tile_atom_kind),
    .tile_atom_entry  (tile_atom_entry),
    .tile_atom_pairs  (tile_atom_pairs),
    .tile_atom_slot   (tile_atom_slot),
    .tile_atom_x      (tile_atom_x),
    .tile_atom_y      (tile_atom_y),
    .tile_atom_z      (tile_atom_z),
    .tile_atom_q      (tile_atom_q),
    .tile_force_valid (tile_force_valid),
    .tile_force_ready (tile_force_ready),
    .tile_force_slot  (tile_force_slot),
    .tile_force_fx    (tile_force_fx),
    .tile_force_fy    (tile_force_fy),
    .tile_force_fz    (tile_force_fz),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_addr         (ret_addr),
    .ret_fx           (ret_fx),
    .ret_fy           (ret_fy),
    .ret_fz           (ret_fz),
    .seq_done         (seq_done),
    .net_empty        (net_empty),
    .pair_count       (pair_count)
  );

  // Register the status for the end of compute. The tile and bank flags are
  // registered beside their units, so that the run control sees no long wire
  // into its AND, and the network flags take the same delay to stay aligned.
  always_ff @(posedge clk) begin
    seq_done_q <= seq_done;
    net_empty_q <= net_empty;
  end

  // Register the run configuration in the band under each tile column. The
  // tiles copy it one cycle after run_start, and it holds for the whole run.
  localparam int HALF = TILES / 2;
  localparam int HALF_COLUMNS = (HALF + 1) / 2;
  localparam int COLUMNS = 2 * HALF_COLUMNS;

  logic [COLUMNS-1:0]    column_capture;
  logic [32*COLUMNS-1:0] column_cutoff_sq;
  logic [16*COLUMNS-1:0] column_alpha;
  logic [16*COLUMNS-1:0] column_ewald_k;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic        capture;
    logic [31:0] cutoff_sq;
    logic [15:0] alpha;
    logic [15:0] ewald_k;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        capture <= 1'b0;
      end else begin
        capture <= run_start;
      end
    end

    always_ff @(posedge clk) begin
      cutoff_sq <= run_cutoff_sq;
      alpha <= run_alpha;
      ewald_k <= run_ewald_k;
    end

    assign column_capture[c] = capture;
    assign column_cutoff_sq[32*c +: 32] = cutoff_sq;
    assign column_alpha[16*c +: 16] = alpha;
    assign column_ewald_k[16*c +: 16] = ewald_k;
  end

  // Register every scan port once, beside its pin, on the clock of its chain.
  // The top's own chains are stitched in layout between the two registers of
  // their chain, so here each input register feeds its output register.
  localparam int TOP_FIRST_CHAIN = TILE_CHAINS * TILES;
  localparam int AXI_FIRST_CHAIN = TOP_FIRST_CHAIN + TOP_CORE_CHAINS;

  logic [TOP_FIRST_CHAIN-1:0] chain_in;
  logic [SCAN_CHAINS-1:0]     chain_out;

  for (genvar k = 0; k < SCAN_CHAINS; k++) begin : g_scan_chain
    logic scan_port_in_q;
    logic scan_port_out_q;

    if (k < AXI_FIRST_CHAIN) begin : g_core
      always_ff @(posedge clk) begin
        scan_port_in_q <= scan_in[k];
        scan_port_out_q <= chain_out[k];
      end
    end else begin : g_axi
      always_ff @(posedge axi_clk) begin
        scan_port_in_q <= scan_in[k];
        scan_port_out_q <= chain_out[k];
      end
    end

    if (k < TOP_FIRST_CHAIN) begin : g_tile_chain
      assign chain_in[k] = scan_port_in_q;
    end else begin : g_top_chain
      assign chain_out[k] = scan_port_in_q;
    end

    assign scan_out[k] = scan_port_out_q;
  end

  // Place the pair tiles
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int COLUMN = (t / HALF) * HALF_COLUMNS + (t % HALF) / 2;

    logic tile_rst_n;

    // Retime the reset beside the tile
    always_ff @(posedge clk) begin
      tile_rst_n <= core_rst_n;
    end

    rse_tile u_tile (
      .clk           (clk),
      .rst_n         (tile_rst_n),
      .scan_en       (scan_en),
      .scan_in       (chain_in[TILE_CHAINS*t +: TILE_CHAINS]),
      .scan_out      (chain_out[TILE_CHAINS*t +: TILE_CHAINS]),
      .cfg_capture   (column_capture[COLUMN]),
      .cfg_cutoff_sq (column_cutoff_sq[32*COLUMN +: 32]),
      .cfg_alpha     (column_alpha[16*COLUMN +: 16]),
      .cfg_ewald_k   (column_ewald_k[16*COLUMN +: 16]),
      .atom_valid    (tile_atom_valid[t]),
      .atom_ready    (tile_atom_ready[t]),
      .atom_kind     (tile_atom_kind[2*t +: 2]),
      .atom_entry    (tile_atom_entry[4*t +: 4]),
      .atom_pairs    (tile_atom_pairs[5*t +: 5]),
      .atom_slot     (tile_atom_slot[11*t +: 11]),
      .atom_x        (tile_atom_x[24*t +: 24]),
      .atom_y        (tile_atom_y[24*t +: 24]),
      .atom_z        (tile_atom_z[24*t +: 24]),
      .atom_q        (tile_atom_q[16*t +: 16]),
      .force_valid   (tile_force_valid[t]),
      .force_ready   (tile_force_ready[t]),
      .force_slot    (tile_force_slot[11*t +: 11]),
      .force_fx      (tile_force_fx[24*t +: 24]),
      .force_fy      (tile_force_fy[24*t +: 24]),
      .force_fz      (tile_force_fz[24*t +: 24]),
      .idle          (tile_idle[t])
    );

    always_ff @(posedge clk) begin
      tile_idle_q[t] <= tile_idle[t];
    end
  end

  // Carry the atom writes to the banks through one register in the band over
  // each half of the SRAM row, so that no write crosses the whole row
  logic [BANKS-1:0]     band_write;
  logic [8*2-1:0]       band_addr;
  logic [128*2-1:0]     band_data;

  for (genvar h = 0; h < 2; h++) begin : g_load_half
    logic [BANKS/2-1:0] write_enable;
    logic [7:0]         write_addr;
    logic [127:0]       write_data;

    always_ff @(posedge clk) begin
      if (!load_rst_n) begin
        write_enable <= '0;
      end else begin
        write_enable <= load_write[BANKS/2*h +: BANKS/2];
      end
    end

    always_ff @(posedge clk) begin
      write_addr <= load_addr;
      write_data <= load_data;
    end

    assign band_write[BANKS/2*h +: BANKS/2] = write_enable;
    assign band_addr[8*h +: 8] = write_addr;
    assign band_data[128*h +: 128] = write_data;
  end

  // Place the atom and force banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int HALF_INDEX = b / (BANKS / 2);

    logic         atom_ce;
    logic         atom_we;
    logic [7:0]   atom_addr;

    // Share the atom bank port
    assign atom_ce = band_write[b] || atom_rd_en[b];
    assign atom_we = band_write[b];
    assign atom_addr = band_write[b] ? band_addr[8*HALF_INDEX +: 8] : atom_rd_addr[8*b +: 8];

    rse_sram_256x128 u_atom_sram (
      .clk   (clk),
      .ce    (atom_ce),
      .we    (atom_we),
      .addr  (atom_addr),
      .wdata (band_data[128*HALF_INDEX +: 128]),
      .rdata (atom_rd_data[128*b +: 128])
    );

    rse_force_bank u_force_bank (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .returns_enable (returns_enable),
      .ret_valid      (ret_valid[b]),
      .ret_ready      (ret_ready[b]),
      .ret_addr       (ret_addr[8*b +: 8]),
      .ret_fx         (ret_fx[24*b +: 24]),
      .ret_fy         (ret_fy[24*b +: 24]),
      .ret_fz         (ret_fz[24*b +: 24]),
      .clear_valid    (clear_valid),
      .clear_addr     (clear_addr),
      .unload_read    (unload_read[b]),
      .unload_addr    (unload_addr),
      .unload_data    (unload_data[120*b +: 120]),
      .idle           (bank_idle[b])
    );

    always_ff @(posedge clk) begin
      bank_idle_q[b] <= bank_idle[b];
    end

`ifndef SYNTHESIS
    // Check the port sharing once the core reset has acted, because a random
    // power-up state can show the synchronizer released before any reset.
    // The check goes on during the reset, while the load path drains.
    logic core_reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        core_reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset_seen) begin
        assert (!(band_write[b] && atom_rd_en[b]))
          else $error("atom bank %0d loaded and read in one cycle", b);
      end
    end
`endif
  end


endmodule
