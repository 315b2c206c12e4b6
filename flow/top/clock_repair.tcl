# Engine top clock latency and repair

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_sinks.tcl]

# Load the estimate and repair settings
# The tree builder ran on the stock estimate, which placed the tiles' clock
# pins within 16 ps of each other. The estimate by the extraction rules then
# judges the tree that it built.
source $::env(TOOL_SETTINGS)
set ::clock_strongest BUFx12f_ASAP7_75t_SL

# Hang each SRAM on the tree of its bank
# The nearest flop of the same bank gives the leaf. Each SRAM gets a buffer
# of its own beside its clock pin, fed from the net that drives that leaf's
# buffer, so it is clocked as the flops are. Its 25 fF pin on the leaf itself
# slowed the leaf's edges to over 100 ps, and on the net above it delayed
# whole branches by 20 ps. The buffer is a BUFx12f, because a BUFx4f gave
# that pin 71 ps at SS.
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  regexp {g_bank\\?\[(\d+)\\?\]} [$sram getName] -> bank
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "clock repair: [$sram getName] has no clock pin shape"
  }
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    if {![string match "g_bank\\\[$bank\\\].u_force_bank.*" [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock repair: no flop of bank $bank for [$sram getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "clock repair: the clock of [$best getName] has no driver"
  }
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    set input [$driver findITerm CLK]
  }
  $pin connect [$input getNet]
  insert_buffer -buffer_cell $::clock_strongest -load_pins [get_pins [$sram getName]/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock -net_name sram_clock
}
puts "clock repair: [llength $::sram_clock_pins] SRAMs on the trees of their banks"

# Count the port budgets from the built tree
# The stock step still holds the constraints of the placement, whose budgets
# count from the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Aim the clock edges below the limit
# The constraints hold every clock pin to 60 ps at every corner, and SS is
# the slowest. The estimate read up to 24 ps under the extracted slew on the
# trunks, where the router took some wire down to M4, so the repair aims at
# 45 ps by the estimate.
set ::clock_edge_aim 45.0

# Lengthen a clock's trunk to a latency
# The tree builder roots each tree in the band and clones its first buffers
# for far branches, so the delay goes in beside the clock pin, ahead of every
# branch. LVT buffers of about 17 ps are added one at a time up the central
# gap, then SLVT buffers of about 11 ps, until the mean arrival is within a
# few picoseconds of the aim.
proc lengthen_trunk {clock port aim} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set added 0
  lassign [clock_arrivals $clock] mean
  foreach {cell margin} {BUFx2_ASAP7_75t_L 17.0 BUFx2_ASAP7_75t_SL 6.0} {
    while {$mean < $aim - $margin && $added < 60} {
      set location [list [ord::dbu_to_microns $x] [expr {2.0 + 1.08 * $added}]]
      set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
        -buffer_name ${port}_delay -net_name ${port}_delay]
      set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
      incr added
      estimate_parasitics -placement
      lassign [clock_arrivals $clock] mean
    }
  }
  puts [format "clock repair: %s lengthened by %d buffers to a mean arrival of %.1f ps" $port $added $mean]
}

# Sharpen the builder's edges
# The trunks and the SRAM buffers are repaired before the trunks are
# lengthened, so that the lengthening counts their new delay.
sharpen_clock_edges "clock repair" $::clock_edge_aim $::clock_strongest

# Bring both trees to the spine's latency
# The chip spine is balanced to 650 ps at the block pin, and every port
# register must lie from 600 to 650 ps at SS, read midway between the early
# and the late arrival. The core tree's mean is brought to 607 ps by the
# estimate, which ran 4 to 8 ps over extraction. The SRAMs and the tiles'
# latest flops lie up to 38 ps after the mean, and must stay under 650 ps.
# The register block's tree ran 13 to 14 ps over extraction, so it is
# brought to 16 ps after the core's mean by the estimate, and the registers
# on both sides of every crossing are clocked together once routed. The
# estimate's error moved by up to 8 ps from one placement to the next.
set core_aim 607.0
lengthen_trunk clk clk $core_aim
lassign [clock_arrivals clk] core_mean
lengthen_trunk axi_clk axi_clk [expr {$core_mean + 16.0}]

# Drive each tree's root from a strong buffer
# The last delay buffer drives the wire to the tree's root, which once gave
# 62 ps from a BUFx2 over 62 um. Where that wire is long, sharpening changes
# the buffer to a BUFx12f and takes a few picoseconds off the trunk, so both
# trunks are then lengthened again at the port side.
sharpen_clock_edges "clock repair" $::clock_edge_aim $::clock_strongest
lengthen_trunk clk clk $core_aim
lassign [clock_arrivals clk] core_mean
lengthen_trunk axi_clk axi_clk [expr {$core_mean + 16.0}]

# Balance the tiles against the top's flops
# The flat timing counts every port delay from the mean of all flops, and
# the tiles hold more than nine in ten of them, so tiles clocked before the
# top's flops eat into the hold margin of the input ports. With the trunk
# buffers spaced, the tiles came 20 ps before the top's flops, and hold into
# the input port registers failed by 4.5 ps at FF in the flat timing. A tile
# whose flops lie more than 4 ps before the core mean, by its view's latency,
# gets a buffer beside its clock pin, and again up to three times. The
# view's midpoint reads about 4 ps over the tiles' flat mean.
set tile_latency [tile_tree_latency $::env(TILE_VIEWS)/rse_tile_SS.lib]
lassign [clock_arrivals clk] core_mean
set lifted 0
foreach tile [get_cells -filter "ref_name == rse_tile"] {
  set name [get_full_name $tile]
  for {set added 0} {$added < 3} {incr added} {
    if {[nominal_arrival [get_pins $name/clk]] + $tile_latency >= $core_mean - 4.0} {
      break
    }
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins $name/clk] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name tile_clock -net_name tile_clock
    estimate_parasitics -placement
    incr lifted
  }
}
puts [format "clock repair: %d buffers ahead of the tiles, whose trees take %.1f ps by their view" \
  $lifted $tile_latency]

# Lift the early port registers
# Port registers must lie from 600 ps on, and those of clk within 35.45 ps
# of the mean of all its registers at every corner. Those of clk under
# 612 ps by the estimate, which leaves room for its error and for the
# midway reading, and those of axi_clk under 622 ps, whose estimate ran 14
# to 15 ps over extraction, get a buffer of their own between their leaf and
# their clock pins, one group to a leaf, and again until none is left under
# the aim or after four rounds. Every group gets a BUFx4f amid its pins,
# whose step is 13 to 20 ps, because a BUFx2 on six pins stepped them by
# 33 ps. Placed by the tool, one such buffer put its two registers 37 ps
# after the mean once extracted.
# The sharpening that follows can speed a lifted branch again (4 resized
# buffers left port registers at 600.8 ps by the estimate and 589.7 ps once
# extracted), so the registers are lifted once more after it.
proc lift_port_registers {port_registers} {
  set block [ord::get_db_block]
  foreach {clock port_aim} {clk 612.0 axi_clk 622.0} {
    for {set round 1} {$round <= 4} {incr round} {
      set groups [dict create]
      foreach pin [port_clock_pins $clock $port_registers] {
        if {[nominal_arrival $pin] < $port_aim} {
          set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
          dict lappend groups [[[$inst findITerm CLK] getNet] getName] $pin
        }
      }
      if {![dict size $groups]} {
        break
      }
      set count 0
      dict for {leaf pins} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
          set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
          lassign [$inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set centre [list [ord::dbu_to_microns [expr {round($sum_x / [llength $pins])}]] \
          [ord::dbu_to_microns [expr {round($sum_y / [llength $pins])}]]]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pins -location $centre \
          -buffer_name port_clock -net_name port_clock
        incr count [llength $pins]
      }
      estimate_parasitics -placement
      puts "clock repair: round $round lifted $count port registers of $clock on [dict size $groups] leaves"
    }
  }
}

set port_registers [find_port_registers]
lift_port_registers $port_registers
sharpen_clock_edges "clock repair" $::clock_edge_aim $::clock_strongest
lift_port_registers $port_registers
sharpen_clock_edges "clock repair" $::clock_edge_aim $::clock_strongest
report_clock_sinks "clock repair" $port_registers

# Repair setup at SS and hold at FF
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Repair hold in scan shift
# The functional constraints hold scan_en at 0, which hides every path from a
# flop to the scan input of the next one. The shift constraints stand in for
# one hold repair, and the functional ones are read again after it.
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
