# Engine top clock latency and repair

set block [ord::get_db_block]

# Hang each SRAM on the tree of its bank
# The nearest flop of the same bank gives the leaf. Each SRAM gets a buffer
# of its own beside its clock pin, fed from the net that drives that leaf's
# buffer, so it is clocked as the flops are. Its 25 fF pin on the leaf itself
# slowed the leaf's edges to over 100 ps, and on the net above it delayed
# whole branches by 20 ps.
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
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins [$sram getName]/clk] \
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

# Mean and spread of a clock's arrivals at the top's registers and SRAMs
proc clock_arrivals {clock} {
  set total 0.0
  set count 0
  set low ""
  set high ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match "*u_tile*" [get_full_name $pin]]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
    set low [expr {$low eq "" ? $arrival : min($low, $arrival)}]
    set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
  }
  if {$count == 0} {
    error "clock repair: no register on $clock"
  }
  return [list [expr {$total / $count}] $low $high $count]
}

# Lengthen a clock's trunk to a latency
# The tree builder roots each tree in the band and clones its first buffers
# for far branches, so the delay goes in beside the clock pin, ahead of every
# branch. Buffers are added one at a time up the central gap until the mean
# arrival reaches the aim.
proc lengthen_trunk {clock port aim} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set added 0
  lassign [clock_arrivals $clock] mean
  while {$mean < $aim && $added < 60} {
    set location [list [ord::dbu_to_microns $x] [expr {2.0 + 1.08 * $added}]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location $location \
      -buffer_name ${port}_delay -net_name ${port}_delay]
    set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    incr added
    estimate_parasitics -placement
    lassign [clock_arrivals $clock] mean
  }
  puts [format "clock repair: %s lengthened by %d buffers to a mean arrival of %.1f ps" $port $added $mean]
}

# Bring both trees to the spine's latency
# The chip spine is balanced to 650 ps at the block pin. The core tree is
# lengthened until its registers sit near 620 ps by the estimate, which ran
# 46 ps above extraction after routing, so the latest register lands under
# 650 ps. The register block's tree then follows the core's own mean, so that
# the registers on both sides of every crossing are clocked together.
lengthen_trunk clk clk 620.0
lassign [clock_arrivals clk] core_mean
lengthen_trunk axi_clk axi_clk $core_mean
foreach clock {clk axi_clk} {
  lassign [clock_arrivals $clock] mean low high count
  puts [format "clock repair: %s %d registers and SRAMs from %.1f to %.1f ps, mean %.1f ps" $clock $count $low $high $mean]
}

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
