# Clock sinks of the top

# A port register stands next to a data port, with buffers and inverters
# alone between them. scan_en reaches every flop and is left out.
proc passes_signal {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Return a dict from the database names of the port registers to the side
# of their port (input or output)
proc find_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk axi_clk scan_en}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[string match "SDFH*" [[$inst getMaster] getName]]} {
            dict set found [$inst getName] input
          } elseif {[$iterm isInputSignal] && [passes_signal $inst]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
      continue
    }
    for {set step 0} {$step < 64} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![passes_signal $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [string match "SDFH*" [[$driver getMaster] getName]]
        && ![dict exists $found [$driver getName]]} {
      dict set found [$driver getName] output
    }
  }

  # Add the registers on timed port paths
  # A register behind a gate (a valid bit through its reset logic) is a port
  # register too, as flat timing counts them.
  set block [ord::get_db_block]
  set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000 \
    -endpoint_path_count 1]
  set starts [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach {paths property side} [list $ends endpoint input $starts startpoint output] {
    foreach path_end $paths {
      set pin [get_property $path_end $property]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [string match "SDFH*" [[$inst getMaster] getName]]
          && ![dict exists $found [$inst getName]]} {
        dict set found [$inst getName] $side
      }
    }
  }
  return $found
}

# Read a clock pin's nominal arrival
# The latency budgets are read midway between the early and the late arrival
# under the 5% derates, as the sign-off reads them. With both corners loaded
# the early arrival is the fast corner's, so the late arrival is scaled back
# instead. That reads about 10 ps later than midway, because the early
# arrival also takes the faster edges.
proc nominal_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq ""} {
    return ""
  }
  if {[info exists ::one_corner] && $::one_corner} {
    return [expr {([get_property $pin arrival_min_rise] + $late) / 2.0}]
  }
  return [expr {$late / 1.05}]
}

# Mean and spread of a clock's arrivals at the top's registers and SRAMs
proc clock_arrivals {clock} {
  set total 0.0
  set count 0
  set low ""
  set high ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [nominal_arrival $pin]
    if {$arrival eq "" || [string match "*u_tile*" [get_full_name $pin]]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
    set low [expr {$low eq "" ? $arrival : min($low, $arrival)}]
    set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
  }
  if {$count == 0} {
    error "clock sinks: no register on $clock"
  }
  return [list [expr {$total / $count}] $low $high $count]
}

# Clock pins of the port registers of one clock
proc port_clock_pins {clock port_registers} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [dict exists $port_registers [$inst getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Print the arrivals at the registers, the port registers and the tiles
proc report_clock_sinks {step port_registers} {
  foreach clock {clk axi_clk} {
    lassign [clock_arrivals $clock] mean low high count
    puts [format "%s: %s %d registers and SRAMs from %.1f to %.1f ps, mean %.1f ps" $step $clock $count $low $high $mean]
    set arrivals [lmap pin [port_clock_pins $clock $port_registers] {nominal_arrival $pin}]
    puts [format "%s: %s port registers from %.1f to %.1f ps" $step $clock \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set arrivals [lmap tile [get_cells -filter "ref_name == rse_tile"] \
    {nominal_arrival [get_pins [get_full_name $tile]/clk]}]
  puts [format "%s: tile clock pins from %.1f to %.1f ps" $step \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Pins of both trees whose slew is over a limit
# The walk runs from the clock ports through buffers and gates, and ends at
# the clock pins of registers, tiles and SRAMs.
proc clock_tree_pins_over {limit} {
  set over {}
  set nets {}
  foreach port {clk axi_clk} {
    lappend nets [get_nets -of_objects [get_ports $port]]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend over $pin
      }
      set inst [get_property $pin instance]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]
          || ![regexp {^(BUF|INV|ICG)} [get_property $inst ref_name]]} {
        continue
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return $over
}

# Sharpen the slow edges of both trees
# A buffer that drives a pin over the aim is changed to the strongest clock
# buffer. Where it is already that cell and drives one pin, the pin gets a
# buffer of its own halfway along the wire, because the trunks' long M6 and
# M7 wires, not their drivers, set those edges. Where it drives several, its
# load sets the edge, and a buffer on each pin only adds the buffers' inputs
# to that load: one run gave a chain of 13 repeaters in front of one leaf
# and 780 ps of latency. Such a net is split in two along its longer side,
# each half driven by a strongest buffer amid its pins.
proc sharpen_clock_edges {step aim strongest} {
  set block [ord::get_db_block]
  set resized 0
  set split 0
  set halved 0
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set drivers [dict create]
    set heavy [dict create]
    set far_pins {}
    foreach pin [clock_tree_pins_over $aim] {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      if {![regexp {^BUF} [get_property $cell ref_name]]} {
        continue
      }
      set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
      if {[get_property $cell ref_name] ne $strongest} {
        dict set drivers [get_full_name $cell] 1
      } elseif {[llength $loads] > 1} {
        dict set heavy [get_full_name $driver] $loads
      } elseif {[get_property $pin direction] eq "input" && ![string match "clock_repeater*" [get_full_name $cell]]} {
        lappend far_pins [list $pin $driver]
      }
    }
    if {![dict size $drivers] && ![dict size $heavy] && ![llength $far_pins]} {
      break
    }
    foreach name [dict keys $drivers] {
      replace_cell $name $strongest
      incr resized
    }
    if {[dict size $drivers]} {
      continue
    }
    dict for {driver loads} $heavy {
      set points {}
      foreach load $loads {
        lassign [[$block findITerm [get_full_name $load]] getAvgXY] found x y
        lappend points [list $x $y $load]
      }
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set points [lsort -integer -index $axis $points]
      set middle [expr {[llength $points] / 2}]
      foreach half [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]] {
        set sum_x 0
        set sum_y 0
        foreach point $half {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set centre [list [ord::dbu_to_microns [expr {$sum_x / [llength $half]}]] \
          [ord::dbu_to_microns [expr {$sum_y / [llength $half]}]]]
        insert_buffer -buffer_cell $strongest -load_pins [lmap point $half {lindex $point 2}] -location $centre \
          -buffer_name clock_split -net_name clock_split
      }
      incr halved
    }
    foreach entry $far_pins {
      lassign $entry pin driver
      set load [$block findITerm [get_full_name $pin]]
      set source [$block findITerm [get_full_name $driver]]
      lassign [$load getAvgXY] found load_x load_y
      lassign [$source getAvgXY] found source_x source_y
      set middle [list [ord::dbu_to_microns [expr {($load_x + $source_x) / 2}]] \
        [ord::dbu_to_microns [expr {($load_y + $source_y) / 2}]]]
      insert_buffer -buffer_cell $strongest -load_pins [list $pin] -location $middle \
        -buffer_name clock_repeater -net_name clock_repeater
      incr split
    }
  }
  estimate_parasitics -placement
  set over {}
  set worst 0.0
  foreach pin [clock_tree_pins_over 0.0] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $aim} {
      lappend over $pin
    }
  }
  puts [format "%s: %d clock buffers resized, %d nets halved, %d repeaters, %d pins left over %.0f ps (worst %.1f ps)" \
    $step $resized $halved $split [llength $over] $aim $worst]
}

# Latency of a tile's own tree from its view
# The midpoint of the view's min and max clock tree paths at a sharp edge.
proc tile_tree_latency {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock sinks: no ${kind}_clock_tree_path in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
