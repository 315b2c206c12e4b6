# Port buffers kept through repair

# Keep the buffer of each data port, and give one to each input that meets logic
# Repair can leave an input on an inverter pair or rebuild its buffer into
# the gate behind it, while sign-off wants a buffer between every port and
# its logic. A port on a buffer tree, as scan_en is, keeps its tree, clock
# ports keep their nets free for the clock tree, and the SLVT balance leaves
# kept buffers in their flavor.
set block [ord::get_db_block]
set kept 0
set added 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net == "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || $name in {clk axi_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set logic 0
  foreach iterm $iterms {
    if {![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && !$logic} {
    $inst setDoNotTouch 1
    incr kept
  } elseif {!$logic} {
    continue
  } elseif {[$bterm getIoType] == "INPUT"} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer]
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    incr added
  } else {
    lappend unbuffered $name
  }
}
puts "port buffers: $kept kept from repair, $added added at inputs"
if {[llength $unbuffered] > 0} {
  puts "port buffers: outputs without a buffer of their own: [join $unbuffered {, }]"
}
