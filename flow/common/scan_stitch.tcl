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

# Match an instance name against glob patterns
proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the one flop that a chain's end template names
# The template holds %d for the chain number and may hold *, while its
# brackets are taken as they stand. The database escapes the brackets of
# instance names, so the match reads them without the backslashes.
proc chain_end_flop {block template port} {
  set pattern [string map {[ \\[ ] \\]} [format $template $port]]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "scan stitch: [llength $found] flops match [format $template $port], expected one"
  }
  return [lindex $found 0]
}

set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set head_template [expr {[info exists ::env(SCAN_HEAD)] ? $::env(SCAN_HEAD) : ""}]
set tail_template [expr {[info exists ::env(SCAN_TAIL)] ? $::env(SCAN_TAIL) : ""}]
if {($head_template eq "") != ($tail_template eq "")} {
  error "scan stitch: SCAN_HEAD and SCAN_TAIL must be given together"
}
set enable_net [port_net $block scan_en]

# Collect the scan flops of each clock
# A flop that SCAN_EXCLUDE names joins no chain. Its scan input takes its data
# input and its enable the scan enable, so it holds the same word in both
# modes. The chain ends below rewire the scan input of a tail flop.
set flops {}
set kept_out 0
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[name_matches [$inst getName] $excluded]} {
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL"} {
      error "scan stitch: [$inst getName] has no data input"
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $data_net
    incr kept_out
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
if {$kept_out} {
  puts "scan stitch: $kept_out flops kept out of the chains"
}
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

    # Find the chain's ends
    set port [expr {$first + $chain}]
    set head ""
    set tail ""
    if {$head_template ne ""} {
      set head [chain_end_flop $block $head_template $port]
      set tail [chain_end_flop $block $tail_template $port]
    }

    # Run north on the west half of the strip and back south on the east half
    # A chain whose ends lie north of its strip runs south first instead, so
    # that it starts and finishes beside them.
    set half [expr {$length / 2}]
    set outward -increasing
    set inward -decreasing
    if {$head ne ""} {
      set total_y 0
      foreach entry $strip {
        incr total_y [lindex $entry 2]
      }
      if {[lindex [$head getLocation] 1] > $total_y / $length} {
        set outward -decreasing
        set inward -increasing
      }
    }
    set west [lsort -integer $outward -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer $inward -index 2 [lrange $strip $half end]]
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

    # Wire the head, the flops and the tail in order
    if {$head ne ""} {
      set previous [output_net $block [$head findITerm QN]]
    } else {
      set previous [port_net $block "scan_in\[$port\]"]
    }
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm SI] connect $previous
      set previous [output_net $block [$inst findITerm QN]]
    }
    if {$tail ne ""} {
      set tail_input [$tail findITerm SI]
      $tail_input disconnect
      $tail_input connect $previous
      puts "scan stitch: chain $port on $clock, $length flops from [$head getName] to [$tail getName]"
      continue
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
