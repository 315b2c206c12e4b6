# Engine top port register clocks after routing

source [file join [file dirname [info script]] port_registers.tcl]
set block [ord::get_db_block]

# Time the routed wires
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

# Group the early port registers by their clock leaf
# The tree step times its branches by estimates, which left the port
# registers of the stream and scan ports from 566 to 628 ps once extracted,
# against the chip spine's window of 600 to 650 ps.
set aim 605.0
set ports [port_registers]
set leaves {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![dict exists $ports [$inst getName]]} {
    continue
  }
  if {[get_property $pin arrival_max_rise] < $aim} {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $pin
  }
}

# Delay them in front of their registers alone
# Buffers go one at a time between each leaf and its early port registers
# until the earliest of them reaches the aim.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set added 0
dict for {leaf pins} $leaves {
  for {set step 0} {$step < 12} {incr step} {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$earliest >= $aim} {
      break
    }
    set first [get_cells -of_objects [lindex $pins 0]]
    lassign [[$block findInst [get_full_name $first]] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_clock -net_name port_clock
    incr added
  }
}
puts "port clocks: $added delay buffers on [dict size $leaves] leaves"

# Repair hold in both modes
# A port register clocked later launches later, so the flops that take its
# output, scan inputs included, may now need hold buffers.
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

# Route again what changed
# New cells are legalized, and every net of a new or moved cell loses its
# wires, so that the router builds them afresh.
global_route -start_incremental
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "port clocks: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args
