# Netlist of a layout

read_db $::env(NETLIST_DB)
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
