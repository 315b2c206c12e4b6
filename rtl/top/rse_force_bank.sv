// Force bank read-add-write

module rse_force_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         returns_enable,

  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [7:0]   ret_addr,
  input  logic [23:0]  ret_fx,
  input  logic [23:0]  ret_fy,
  input  logic [23:0]  ret_fz,

  input  logic         clear_valid,
  input  logic [7:0]   clear_addr,

  input  logic         unload_read,
  input  logic [7:0]   unload_addr,
  output logic [119:0] unload_data,

  output logic         idle
);

  logic         read_valid;
  logic [7:0]   read_addr;
  logic [71:0]  read_force;
  logic         data_valid;
  logic         data_forward;
  logic [119:0] data_word;
  logic         add_valid;
  logic [7:0]   add_addr;
  logic [71:0]  add_force;
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [119:0] write_sum;

  logic         unload_read_valid;
  logic [7:0]   unload_read_addr;
  logic         unload_write_valid;
  logic [7:0]   unload_write_addr;
  logic         clear_write_valid;
  logic [7:0]   clear_write_addr;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  // Take a return only when its read slot and the write slot three cycles
  // later are both free, which gives one return every other cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= returns_enable && !(ret_valid && ret_ready) && !data_valid;
    end
  end

  // Advance the stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= ret_valid && ret_ready;
      data_valid <= read_valid;
      add_valid <= data_valid;
      write_valid <= add_valid;
    end
  end

  // Hold the return
  always_ff @(posedge clk) begin
    if (ret_valid && ret_ready) begin
      read_addr <= ret_addr;
      read_force <= {ret_fz, ret_fy, ret_fx};
    end
  end

  // Decide on forwarding while the SRAM reads. A return two cycles behind the
  // one before it reads the word before that one is written, so when both hit
  // one word its base comes from the earlier sum, which is ready one cycle
  // later. Only the return directly ahead can be unwritten at a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_forward <= 1'b0;
    end else begin
      data_forward <= read_valid && add_valid && add_addr == read_addr;
    end
  end

  // Register the base of the sum before the adder, for the returns and the unload
  always_ff @(posedge clk) begin
    if (data_valid || unload_write_valid) begin
      data_word <= data_forward ? write_sum : sram_rdata[119:0];
    end
  end

  assign unload_data = data_word;

  // The next return is taken no earlier than the edge that ends the data
  // stage, so the read stage registers still hold this return
  always_ff @(posedge clk) begin
    if (data_valid) begin
      add_addr <= read_addr;
      add_force <= read_force;
    end
  end

  // Add the low 25 bits and register their carry. The high 15 bits take the
  // carry and the sign of the force one stage later, beside the SRAM.
  for (genvar axis = 0; axis < 3; axis++) begin : g_add
    logic [25:0] low;
    logic        negative;
    logic [24:0] sum_low;
    logic        sum_carry;
    logic [14:0] sum_high;
    logic        sum_negative;
    logic [14:0] high_step;

    assign negative = add_force[24*axis+23];
    assign low = {1'b0, data_word[40*axis +: 25]} + {1'b0, negative, add_force[24*axis +: 24]};

    always_ff @(posedge clk) begin
      if (add_valid) begin
        sum_low <= low[24:0];
        sum_carry <= low[25];
        sum_high <= data_word[40*axis+25 +: 15];
        sum_negative <= negative;
      end
    end

    // A negative force adds all ones above bit 24, so the step is -1, 0 or +1
    assign high_step = {{14{sum_negative && !sum_carry}}, sum_negative != sum_carry};
    assign write_sum[40*axis +: 40] = {sum_high + high_step, sum_low};
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      write_addr <= add_addr;
    end
  end

  // Read and clear for the unload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_read_valid <= 1'b0;
      unload_write_valid <= 1'b0;
      clear_write_valid <= 1'b0;
    end else begin
      unload_read_valid <= unload_read;
      unload_write_valid <= unload_read_valid;
      clear_write_valid <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    unload_read_addr <= unload_addr;
    unload_write_addr <= unload_read_addr;
    clear_write_addr <= clear_addr;
  end

  // Drive the SRAM port
  assign sram_ce = read_valid || write_valid || unload_read_valid || unload_write_valid || clear_write_valid;
  assign sram_we = write_valid || unload_write_valid || clear_write_valid;
  assign sram_addr = ({8{read_valid}} & read_addr)
                   | ({8{write_valid}} & write_addr)
                   | ({8{unload_read_valid}} & unload_read_addr)
                   | ({8{unload_write_valid}} & unload_write_addr)
                   | ({8{clear_write_valid}} & clear_write_addr);
  assign sram_wdata = {8'd0, write_sum & {120{write_valid}}};

  rse_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  assign idle = !read_valid && !data_valid && !add_valid && !write_valid;

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check one request a cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($onehot0({read_valid, write_valid, unload_read_valid, unload_write_valid, clear_write_valid}))
        else $error("force bank SRAM has two requests in one cycle");
    end
  end
`endif

endmodule
