# Engine top clock tree settings

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform prices every clock wire at 51 ohm/um, while M5, which carries
# the tree, has 19.
set_wire_rc -clock -layer M5

# Space the trunk buffers
# Unbounded, the builder drove trunk wires of up to 300 um from one buffer,
# whose far ends reached 130 ps at SS. No two cells of the tree lie more than
# 60 um apart.
set_cts_config -distance_between_buffers 60

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well before the flops around them. Each SRAM joins the leaf of its own bank
# once the tree stands.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
