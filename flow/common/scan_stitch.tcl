# Scan chain stitching by location

set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
    $iterm connect $net
  }
  return $net
}

# Name the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Collect the scan flops of each clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed, so the chains cannot follow the placement"
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: [$inst getName] has no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Stitch the chains of each clock
set max_length [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 2000}]
set avoid_last [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : {}}]
set enable_net [port_net $block scan_en]
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no flop on clock $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  dict unset flops $clock
  set total [llength $members]
  puts "scan stitch: $total flops on $clock in $count chains"

  # Cut the clock's flops into strips of equal count from west to east
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set strip [lrange $members $start [expr {$start + $length - 1}]]
    incr start $length
    if {$length > $max_length} {
      error "scan stitch: chain [expr {$first + $chain}] would hold $length flops, over $max_length"
    }

    # Run north on the west half of the strip and back south on the east half
    set half [expr {$length / 2}]
    set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [concat $west $east]

    # Keep listed flops off the chain's end
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set name [[lindex $order $index 0] getName]
      set listed 0
      foreach pattern $avoid_last {
        if {[string match $pattern $name]} {
          set listed 1
        }
      }
      if {!$listed} {
        break
      }
    }
    if {$index < 0} {
      error "scan stitch: every flop of chain [expr {$first + $chain}] is kept off its end"
    }
    if {$index != $last} {
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }

    # Wire scan_in, the flops and scan_out in order
    set port [expr {$first + $chain}]
    set previous [port_net $block "scan_in\[$port\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm SI] connect $previous
      set previous [output_net $block [$inst findITerm QN]]
    }

    # Replace the tie cell that drives scan_out in the text
    set bterm [$block findBTerm "scan_out\[$port\]"]
    if {$bterm eq "NULL"} {
      error "scan stitch: no port scan_out\[$port\]"
    }
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
      $bterm disconnect
      if {[llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $tied
        }
      }
    }
    $bterm connect $previous
    puts "scan stitch: chain $port on $clock, $length flops, [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
  }
}

if {[dict size $flops]} {
  error "scan stitch: no chains given for clocks [dict keys $flops]"
}
