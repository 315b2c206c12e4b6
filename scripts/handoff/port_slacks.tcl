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
source [file join [file dirname [info script]] port_table.tcl]
write_port_slacks $::env(PORT_OUT) "port slacks"
