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

proc cell_kind {ref} {
  if {[string match "ICG*" $ref]} {
    return gate
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $ref]} {
    return buffer
  }
  return other
}

set out [open $::env(CLOCK_PINS_OUT) w]
puts $out "mode\tcorner\tpin\tcell\tkind\tdirection\tarrival_ps\tslew_ps"
foreach {mode sdc} [list func $::env(TILE_FUNC_SDC) shift $::env(TILE_SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Walk the tree from the clock port through buffers and gates
  # Arrivals are the rising edge midway between the early and the late
  # reading, and slews the worse of both edges.
  set nets [list [get_nets -of_objects [get_ports clk]]]
  set count 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
      set inst [get_property $pin instance]
      set ref [get_property $inst ref_name]
      set direction [get_property $pin direction]
      if {$direction eq "input" && [get_property $pin is_register_clock]} {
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
      if {$direction ne "input" || $kind eq "sink"} {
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
