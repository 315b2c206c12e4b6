# Scan chain order by clock leaf

set block [ord::get_db_block]

# Follow a scan input back through buffers to the flop that drives it
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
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
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      return $inst
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc clock_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc link_length {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Pick the flop nearest to another
proc nearest {place from candidates} {
  lassign [dict get $place $from] x0 y0
  set best ""
  set best_distance 0
  foreach inst $candidates {
    lassign [dict get $place $inst] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Count the links that cross between clock leaves, and their length
proc chain_figures {chains} {
  set crossing 0
  set length 0
  foreach chain $chains {
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set from [lindex $chain [expr {$index - 1}]]
      set to [lindex $chain $index]
      if {[clock_net $from] ne [clock_net $to]} {
        incr crossing
      }
      incr length [link_length $from $to]
    }
  }
  return [list $crossing [ord::dbu_to_microns $length]]
}

# Trace the chains as stitched
set flops {}
set successor [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    lappend heads $inst
  } elseif {[dict exists $successor $source]} {
    error "scan order: [$source getName] drives two scan inputs"
  } else {
    dict set successor $source $inst
  }
}
set chains {}
set traced 0
foreach head $heads {
  set chain [list $head]
  set inst $head
  while {[dict exists $successor $inst]} {
    set inst [dict get $successor $inst]
    lappend chain $inst
  }
  incr traced [llength $chain]
  lappend chains $chain
}
if {$traced != [llength $flops]} {
  error "scan order: the chains hold $traced of [llength $flops] scan flops"
}
lassign [chain_figures $chains] crossing_before length_before

# Group each chain's flops by clock leaf
# Flops on one leaf net share the whole clock path but for the last wire, so
# a link between them needs no hold buffer. The chain visits the leaves and
# the flops of each leaf nearest first. The first and the last flop stay,
# with their links to the scan ports.
set place [dict create]
foreach inst $flops {
  dict set place $inst [$inst getLocation]
}
set ordered {}
foreach chain $chains {
  set groups [dict create]
  foreach inst [lrange $chain 1 end-1] {
    dict lappend groups [clock_net $inst] $inst
  }
  set current [lindex $chain 0]
  set order [list $current]
  while {[dict size $groups]} {
    set current [nearest $place $current [concat {*}[dict values $groups]]]
    set leaf [clock_net $current]
    set members [dict get $groups $leaf]
    dict unset groups $leaf
    while 1 {
      lappend order $current
      set index [lsearch -exact $members $current]
      set members [lreplace $members $index $index]
      if {![llength $members]} {
        break
      }
      set current [nearest $place $current $members]
    }
  }
  if {[llength $chain] > 1} {
    lappend order [lindex $chain end]
  }
  lappend ordered $order
}

# Rewire the scan inputs to the new predecessors
set released {}
foreach order $ordered {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    set output [$from findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$from getName]__scan_out"]
      $output connect $net
    }
    set input [$to findITerm SI]
    set old [$input getNet]
    if {$old ne $net} {
      $input disconnect
      $input connect $net
      lappend released $old
    }
  }
}

# Remove buffers that drove only scan inputs
set removed 0
while {[llength $released]} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend released [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# Check the new chains against the old ones
set index 0
foreach order $ordered {
  set chain [lindex $chains $index]
  if {[lindex $order 0] ne [lindex $chain 0] || [lindex $order end] ne [lindex $chain end]
      || [llength [lsort -unique $order]] != [llength $chain]} {
    error "scan order: chain $index lost its ends or flops"
  }
  for {set link 1} {$link < [llength $order]} {incr link} {
    if {[scan_source [[lindex $order $link] findITerm SI]] ne [lindex $order [expr {$link - 1}]]} {
      error "scan order: chain $index is broken at [[lindex $order $link] getName]"
    }
  }
  incr index
}
lassign [chain_figures $ordered] crossing_after length_after
puts [format "scan order: %d chains, %d flops, %d buffers removed" [llength $chains] $traced $removed]
puts [format "scan order: links across clock leaves %d before, %d after" $crossing_before $crossing_after]
puts [format "scan order: scan wire length %.0f um before, %.0f um after" $length_before $length_after]
