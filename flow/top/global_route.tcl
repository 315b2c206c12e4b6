# Engine top repair on the global routes

# Repair setup and hold on the routes
# The stock repair_design of this step is skipped. On the top it buffered
# 28,555 nets for edges that no limit asks for, while repair_timing alone
# holds setup and hold.
source $::env(TOOL_SETTINGS)
source [file join [file dirname [info script]] clock_sinks.tcl]
estimate_parasitics -global_routing
set port_registers [find_port_registers]
report_clock_sinks "global route" $port_registers
repair_timing_helper

# Buffer the inputs that repair left bare
# Setup repair rebuilds logic behind some inputs and takes their buffers
# out (s_axi_wdata[22] ended on both inputs of one AO32), and sign-off wants
# a buffer at every port that switches. Such an input gets a buffer of its
# own beside its pin, after the last repair.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk axi_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name input_port -net_name input_port
  incr buffered
}
puts "global route: $buffered bare inputs buffered"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Report what the routes leave
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -max_count 10
