# Routed connectivity

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# Count signal nets without wires
# A net with fewer than two pins needs no wire, and supply nets are the
# grid's, which the supply check covers.
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# Find supply pins left open
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Find instances outside the die or left unplaced
set die [$block getDieArea]
set misplaced {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend misplaced [$inst getName]
  }
}

# Write the figures
set report [open $::env(ROUTED_REPORT) w]
puts $report "signal nets [expr {$signal_nets}]"
puts $report "unrouted nets [llength $unrouted]"
puts $report "open supply pins [llength $open_supply]"
puts $report "misplaced instances [llength $misplaced]"
foreach name [lrange $unrouted 0 19] {
  puts $report "unrouted: $name"
}
foreach name [lrange $open_supply 0 19] {
  puts $report "open supply: $name"
}
foreach name [lrange $misplaced 0 19] {
  puts $report "misplaced: $name"
}
close $report
puts "routed check: $signal_nets signal nets, [llength $unrouted] unrouted,\
  [llength $open_supply] open supply pins, [llength $misplaced] misplaced instances"
