# Engine top clock latency report

# Load the slow corner with the extracted parasitics
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set ::one_corner 1

# Read the tile's own clock latency
# The tile's view gives the rising latency from its clk pin to its earliest
# and latest flop as tables over the slew at the pin.
proc tile_table {text kind} {
  if {![regexp "timing_type : ${kind}_clock_tree_path;.*?cell_rise\\((\\w+)\\)\[^\"\]*values\\(\"(\[^\"\]*)\"" \
         $text -> template values]} {
    error "clock report: the tile view has no $kind clock tree path"
  }
  if {![regexp "lu_table_template\\($template\\)\[^\"\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
    error "clock report: the tile view has no template $template"
  }
  return [list [split $index ,] [split $values ,]]
}

proc table_at {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set file [open $::env(CLOCK_TILE_LIB)]
set text [read $file]
close $file
set earliest_table [tile_table $text min]
set latest_table [tile_table $text max]

# Find the port registers
source [file join [file dirname [info script]] clock_sinks.tcl]
set block [ord::get_db_block]
set port_registers [find_port_registers]

set report [open $::env(CLOCK_REPORT) w]
proc note {text} {
  upvar report report
  puts "clock report: $text"
  puts $report $text
}

# Collect the nominal clock arrivals
# Top registers and SRAMs count at their clock pins, and each tile's flops
# at its clk pin plus the tile's own latency. The tile's view gives its
# earliest flop early and its latest flop late, each under the 5% derate, so
# both are scaled back to nominal.
set all_low ""
set all_high ""
foreach clock {clk axi_clk} {
  set groups [dict create]
  if {$clock eq "clk"} {
    foreach tile [get_cells -filter "ref_name == rse_tile"] {
      set pin [get_pins [get_full_name $tile]/clk]
      set arrival [nominal_arrival $pin]
      set slew [get_property $pin slew_max_rise]
      dict lappend groups "tile pins" $arrival
      dict lappend groups "tile flops" [expr {$arrival + [table_at $earliest_table $slew] / 0.95}]
      dict lappend groups "tile flops" [expr {$arrival + [table_at $latest_table $slew] / 1.05}]
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [nominal_arrival $pin]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$master eq "rse_tile"} {
      continue
    }
    dict lappend groups [expr {$master eq "fakeram_256x128" ? "SRAMs" : "registers"}] $arrival
    if {[dict exists $port_registers [[$block findInst $name] getName]]} {
      dict lappend groups "port registers" $arrival
    }
  }
  foreach group {registers SRAMs "port registers" "tile pins" "tile flops"} {
    if {![dict exists $groups $group]} {
      continue
    }
    set values [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    note [format "%s %s: %d, from %.1f to %.1f ps, mean %.1f ps" $clock $group [llength $values] $low $high $mean]
    if {$group eq "tile pins"} {
      continue
    }
    set all_low [expr {$all_low eq "" ? $low : min($all_low, $low)}]
    set all_high [expr {$all_high eq "" ? $high : max($all_high, $high)}]
    if {$group eq "port registers"} {
      dict lappend ports low $low
      dict lappend ports high $high
    }
  }
}

# Sum up against the latency budget
note [format "latency max %.1f ps" $all_high]
note [format "latency min %.1f ps" $all_low]
note [format "skew %.1f ps" [expr {$all_high - $all_low}]]
note [format "port latency min %.1f ps" [tcl::mathfunc::min {*}[dict get $ports low]]]
note [format "port latency max %.1f ps" [tcl::mathfunc::max {*}[dict get $ports high]]]
close $report
