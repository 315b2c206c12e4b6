# Slacks at the tile pins inside the top

# Load one corner
foreach lib $::env(PIN_LIBS) {
  read_liberty $lib
}

# Read the top with the tile's timing model, or with the routed tile linked flat
set flat [expr {$::env(PIN_VIEW) eq "flat"}]
if {$flat} {
  read_verilog $::env(PIN_NETLIST)
  read_verilog $::env(PIN_TILE_NETLIST)
  link_design rse_top
  read_spef $::env(PIN_SPEF)
  set tiles [get_cells -filter "ref_name == rse_tile"]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(PIN_TILE_SPEF)
  }
} else {
  read_db $::env(PIN_DB)
  read_spef $::env(PIN_SPEF)
  set tiles [get_cells -filter "ref_name == rse_tile"]
}
if {[llength $tiles] == 0} {
  error "tile pin slacks: no rse_tile instance in the top"
}
puts "tile pin slacks: [llength $tiles] tiles, $::env(PIN_VIEW) view"

set ::clock_tree_built 1
read_sdc $::env(PIN_SDC)
set_propagated_clock [all_clocks]
puts "tile pin slacks: read $::env(PIN_SDC)"

source [file join [file dirname [info script]] port_table.tcl]

# Worst slack over a list of pins or ports
proc worst_slack {objects property} {
  set worst ""
  foreach object $objects {
    set value [get_property $object $property]
    if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
      continue
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Top-side loads of a net: leaf inputs outside every tile, and ports
proc top_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {$::flat ? [$pin is_hierarchical] : [get_property [get_cells -of_objects $pin] ref_name] eq "rse_tile"} {
      continue
    }
    lappend loads $pin
  }
  return [concat $loads [get_ports -quiet -of_objects $net]]
}

# Inputs are judged where the tile reads them, outputs where the top reads them
set table [open $::env(PIN_OUT) w]
puts $table "pin\tdirection\tsetup_ps\thold_ps"
set count 0
set clock_pins {clk}
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile] {
    set port [get_property $pin lib_pin_name]
    if {$port in $clock_pins} {
      continue
    }
    set direction [get_property $pin direction]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {$direction eq "input"} {
      if {$flat} {
        set inner [get_nets -quiet "$tile_name/$port"]
        if {$inner eq ""} {
          error "tile pin slacks: no net $tile_name/$port inside the tile"
        }
        set readers [get_pins -quiet -of_objects $inner -filter "direction == input"]
      } else {
        set readers [list $pin]
      }
    } else {
      set readers [top_loads $net]
    }
    puts $table [join [list "$tile_name/$port" $direction \
      [slack_text [worst_slack $readers slack_max]] [slack_text [worst_slack $readers slack_min]]] "\t"]
    incr count
  }
}
close $table
puts "tile pin slacks: $count pins written to $::env(PIN_OUT)"

# Write the top's ports too, from the same session
if {[info exists ::env(PIN_PORTS_OUT)]} {
  write_port_slacks $::env(PIN_PORTS_OUT) "tile pin slacks"
}
