# Engine top, functional mode

# Core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register clock
# The clock generator divides axi_clk from clk and aligns its rising edges with
# every other core edge, so it is a generated clock of clk and every path
# between the two clocks is timed as synchronous.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# Clock slew
# The kit's limit on clock pins is 60 ps at the typical corner. It is held at
# every corner on both trees, as in the tile, so that the trunks to the tiles
# and SRAMs meet it at SS as well.
set_max_transition 60 -clock_path [get_clocks {clk axi_clk}]

# Scan held off
# scan_en is low in functional mode, so the scan multiplexers pass functional
# data and every clock gate follows its enable. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival axi_clk]

# Atom and force streams
set stream_in [get_ports {atom_in_valid atom_in_data[*] force_out_ready}]
set stream_out [get_ports {atom_in_ready force_out_valid force_out_data[*]}]
set_input_delay {*}$core -max 284 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 284 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# AXI4-Lite
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$bus -max 710 $axi_in
set_input_delay {*}$bus -min 0 $axi_in
set_output_delay {*}$bus -max 710 $axi_out
set_output_delay {*}$bus -min 0 $axi_out

# Scan ports
# The register block's flops form the last two chains, so their ports take
# axi_clk. The other scan ports take the core budget. The width of the scan
# buses is 8 TILES + 10, so the chains are counted on the ports.
set scan_chains [llength [get_ports {scan_in[*]}]]
if {$scan_chains < 10 || ($scan_chains - 10) % 8} {
  error "scan ports: $scan_chains chains, not 8 TILES + 10"
}
set scan_core_in [get_ports scan_en]
set scan_core_out {}
set scan_bus_in {}
set scan_bus_out {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain < $scan_chains - 2} {
    lappend scan_core_in [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend scan_bus_in [get_ports "scan_in\[$chain\]"]
    lappend scan_bus_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core -max 284 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 284 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$bus -max 284 $scan_bus_in
set_input_delay {*}$bus -min 0 $scan_bus_in
set_output_delay {*}$bus -max 284 $scan_bus_out
set_output_delay {*}$bus -min 0 $scan_bus_out

# Core reset
# rst_n is asynchronous and feeds only the first stage of its two-flop
# synchronizer. Bound the wire to one core period, so that the reset takes
# hold within the latency that the interface states.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_n]
# The first stage samples an asynchronous pin, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Register block reset
# axi_rst_n is asynchronous and feeds only the first stage of its two-flop
# synchronizer. Bound the wire to one axi_clk period for the same reason.
set_max_delay -ignore_clock_latency 1418 -from [get_ports axi_rst_n]
# The first stage samples an asynchronous pin, so it has no hold requirement.
set_false_path -hold -from [get_ports axi_rst_n]
