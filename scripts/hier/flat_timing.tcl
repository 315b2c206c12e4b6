# Flat timing across the hierarchy

set corner $::env(HIER_CORNER)
set check $::env(HIER_CHECK)
set out_dir $::env(HIER_OUT)
set started [clock seconds]

proc progress {text} {
  puts [format "flat timing %s: %s (%d s)" $::corner $text [expr {[clock seconds] - $::started}]]
}

# Load one corner
foreach lib $::env(HIER_LIBS) {
  read_liberty $lib
}

# Link the tile's routed netlist under the top
# No rse_tile Liberty is read, so every tile instance links to the tile's
# own netlist and the design is timed flat from the top's clock pins.
read_verilog $::env(HIER_TOP_NETLIST)
read_verilog $::env(HIER_TILE_NETLIST)
link_design rse_top
set tiles [get_cells -filter "ref_name == rse_tile"]
if {[llength $tiles] == 0} {
  error "flat timing: no rse_tile instance in the top netlist"
}
progress "linked [llength $tiles] tiles"

# Read the parasitics of every level
read_spef $::env(HIER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(HIER_TILE_SPEF)
}
progress "read the top's parasitics and the tile's for [llength $tiles] instances"

# Check that every loaded net has parasitics
# Unloaded outputs (spare adder carries, unused SRAM bits) have no wire in
# the SPEF, so only drivers with a load count as missing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net]]
  if {$loads > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "flat timing: [llength $missing] loaded drivers have no parasitics, such as [lindex $missing 0]"
}
progress "every loaded net has parasitics"

# Split the endpoints between the top and the tiles
foreach tile $tiles {
  dict set tile_names [get_full_name $tile] 1
}

proc level_of {pin} {
  set head [lindex [split [get_full_name $pin] /] 0]
  return [expr {[dict exists $::tile_names $head] ? $head : "top"}]
}

set endpoints(top) [all_outputs]
set endpoints(tiles) {}
foreach pin [all_registers -data_pins] {
  lappend endpoints([expr {[level_of $pin] eq "top" ? "top" : "tiles"}]) $pin
}

# Sum up one check of one mode
proc time_check {mode check} {
  set delay [dict get {setup max hold min} $check]
  set path_end [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "flat timing: no $check path in $mode mode"
  }
  set wns [get_property $path_end slack]
  set worst {}
  foreach level {top tiles} {
    set path_end [lindex [find_timing_paths -path_delay $delay -to $::endpoints($level) -sort_by_slack] 0]
    if {$path_end eq ""} {
      error "flat timing: no $check path to the $level in $mode mode"
    }
    dict set worst $level [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  set total 0.0
  set failing 0
  set levels {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr failing
    dict incr levels [level_of [get_property $path_end endpoint]]
  }

  set lines [list [format "%s %s wns %.1f ps" $mode $check $wns] \
    [format "%s %s tns %.1f ps, %d failing endpoints" $mode $check $total $failing]]
  dict for {level figures} $worst {
    lappend lines [format "%s %s wns in the %s %.1f ps at %s" $mode $check $level {*}$figures]
  }
  dict for {level count} $levels {
    lappend lines [format "%s %s failing endpoints in %s: %d" $mode $check $level $count]
  }
  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::out_dir/paths_${mode}_${check}.rpt
  foreach line $lines {
    progress $line
  }
  return $lines
}

# Fail on registers that no clock reaches
proc check_clocked {mode} {
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    error "flat timing: [llength $unclocked] register clock pins have no clock in $mode mode,\
      such as [lindex $unclocked 0]"
  }
}

# Time each mode on the built trees
set summary {}
foreach mode {func shift} {
  set ::clock_tree_built 1
  read_sdc $::env(HIER_[string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
  check_clocked $mode
  progress "read the $mode constraints"
  if {$check ne "none"} {
    lappend summary {*}[time_check $mode $check]
  }
  if {$mode ne "func"} {
    continue
  }

  # Mark the registers on port paths
  set port_registers {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000 \
                      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  # Write the clock arrival at every register and SRAM
  set table [open $out_dir/clock_pins.tsv w]
  puts $table "instance\tcell\tclock\tearly_ps\tlate_ps\tport"
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    puts $table [join [list $name [get_property $cell ref_name] [get_name [get_property $pin clocks]] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
      [dict exists $port_registers $name]] "\t"]
    incr count
  }
  close $table
  progress "wrote the clock arrival of $count registers, [dict size $port_registers] on port paths"

  # Write the register pairs of every crossing between the clocks
  set table [open $out_dir/crossings.tsv w]
  puts $table "launch_clock\tlaunch\tcapture_clock\tcapture"
  set count 0
  foreach {launch capture} {clk axi_clk axi_clk clk} {
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 10000000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} {
        continue
      }
      set start [get_cells -of_objects $start]
      set end [get_cells -of_objects $end]
      puts $table [join [list $launch [get_full_name $start] $capture [get_full_name $end]] "\t"]
      incr count
    }
  }
  close $table
  progress "wrote $count crossing paths"
}

# Write the summary last, so that a partial run leaves none
set file [open $out_dir/summary.txt w]
puts $file "corner $corner, [llength $tiles] tiles linked flat"
foreach line $summary {
  puts $file $line
}
close $file
progress "done"
