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
