# Clock tree pins of a routed layout

# Load one corner, as sign-off does
set corner $::env(CLOCK_CORNER)
set libraries(slow) $::env(STAGE_LIBS_SLOW)
set libraries(typical) $::env(STAGE_LIBS_TYPICAL)
set libraries(fast) $::env(STAGE_LIBS_FAST)
foreach lib $libraries($corner) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1

# Pick the modes and the clock ports
# A session given CLOCK_MODE and CLOCK_SDC reads that one mode, so that no
# case analysis or clock of another mode is left behind. Without them both
# tile modes are read in turn.
if {[info exists ::env(CLOCK_MODE)]} {
  set modes [list $::env(CLOCK_MODE) $::env(CLOCK_SDC)]
} else {
  set modes [list func $::env(TILE_FUNC_SDC) shift $::env(TILE_SHIFT_SDC)]
}
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk"}]
set macros [expr {[info exists ::env(CLOCK_MACROS)] ? $::env(CLOCK_MACROS) : ""}]

proc cell_kind {ref} {
  if {[string match "ICG*" $ref]} {
    return gate
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $ref]} {
    return buffer
  }
  if {[string match "*MUX*" $ref]} {
    return mux
  }
  return other
}

set out [open $::env(CLOCK_PINS_OUT) w]
puts $out "mode\tcorner\tpin\tcell\tkind\tdirection\tarrival_ps\tslew_ps"
foreach {mode sdc} $modes {
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Walk each tree from its clock port through buffers, gates and muxes
  # Arrivals are the rising edge midway between the early and the late
  # reading, and slews the worse of both edges. A macro's clock pin ends the
  # walk, because the macro's own tree is checked at its own level.
  set nets {}
  foreach port $clock_ports {
    lappend nets [get_nets -of_objects [get_ports $port]]
  }
  set count 0
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      set inst [get_property $pin instance]
      set ref [get_property $inst ref_name]
      set direction [get_property $pin direction]
      if {$direction eq "input" && $ref in $macros} {
        set kind macro
      } elseif {$direction eq "input" && [get_property $pin is_register_clock]} {
        set kind sink
      } else {
        set kind [cell_kind $ref]
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set arrival [expr {($early ne "" && $late ne "") ? ($early + $late) / 2 : "none"}]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      puts $out [join [list $mode $corner [get_full_name $pin] $ref $kind $direction $arrival $slew] "\t"]
      incr count
      if {$direction ne "input" || $kind in {sink macro other}} {
        continue
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  puts "clock tree pins: $count pins in $mode mode at the $corner corner"
}
close $out
