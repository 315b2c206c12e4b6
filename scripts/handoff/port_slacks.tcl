# Port slacks of the top

# Load one corner
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

# Read the routed top, the top's timing model in a shell, or the top with
# the routed tile linked flat
if {[info exists ::env(PORT_SHELL)]} {
  read_verilog $::env(PORT_SHELL)
  link_design $::env(PORT_SHELL_TOP)
  puts "port slacks: timing model in $::env(PORT_SHELL_TOP)"
} elseif {[info exists ::env(PORT_TILE_NETLIST)]} {
  read_verilog $::env(PORT_NETLIST)
  read_verilog $::env(PORT_TILE_NETLIST)
  link_design rse_top
  read_spef $::env(PORT_SPEF)
  set tiles [get_cells -filter "ref_name == rse_tile"]
  if {[llength $tiles] == 0} {
    error "port slacks: no rse_tile instance in the top netlist"
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(PORT_TILE_SPEF)
  }
  puts "port slacks: linked [llength $tiles] tiles flat"
} else {
  read_db $::env(PORT_DB)
  read_spef $::env(PORT_SPEF)
}

# The project's constraints measure the clock tree, which is built.
set ::clock_tree_built 1

# Hand-off constraints must stand alone
# Sourcing is refused for the length of the read, and any procedure that
# the file defines fails the session.
if {[info exists ::env(PORT_STANDALONE)]} {
  rename source ::port_slacks_source
  proc source {args} {
    error "port slacks: $::env(PORT_SDC) sources $args"
  }
  set procedures [lsort [info procs]]
  read_sdc $::env(PORT_SDC)
  set added [lsort [info procs]]
  rename source {}
  rename ::port_slacks_source source
  if {$added ne $procedures} {
    error "port slacks: $::env(PORT_SDC) defines procedures"
  }
  puts "port slacks: $::env(PORT_SDC) read with sourcing refused"
} else {
  read_sdc $::env(PORT_SDC)
}
set_propagated_clock [all_clocks]
puts "port slacks: read $::env(PORT_SDC)"

# Write the worst setup and hold slack of every port but the clocks
proc slack_text {value} {
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
    return INF
  }
  return [format %.4f $value]
}

set clock_ports [get_ports {clk axi_clk}]
set table [open $::env(PORT_OUT) w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
set count 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  if {$port in $clock_ports || [get_property $port direction] ni {input output}} {
    continue
  }
  puts $table [join [list [get_full_name $port] [get_property $port direction] \
    [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]] "\t"]
  incr count
}
close $table
puts "port slacks: $count ports written to $::env(PORT_OUT)"
