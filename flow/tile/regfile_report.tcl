# Home register file area and port slack

foreach lib $::env(STAGE_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# Time a placed database with ideal clocks and the placement's wire estimate
if {$::env(REPORT_SPEF) eq ""} {
  set ::clock_tree_built 0
  read_sdc $::env(TILE_FUNC_SDC)
  source $::env(KIT_SET_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(REPORT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TILE_FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# Sum the register file's cell area
# Synthesis keeps the module's cells under the prefix u_home_rf., which the
# layout's buffers and repairs inside it keep too.
set block [ord::get_db_block]
set area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  if {![string match "u_home_rf.*" [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  incr cells
  if {[string match "SDFH*" [$master getName]]} {
    incr flops
  }
}

# Collect the register groups of each port
proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_cells -quiet $pattern]]
  }
  return $found
}

set atom_fields [registers {u_home_rf.g_entry*.x_q* u_home_rf.g_entry*.y_q* u_home_rf.g_entry*.z_q*
  u_home_rf.g_entry*.q_q* u_home_rf.g_entry*.slot_q*}]
set partial_fields [registers {u_home_rf.g_entry*.fx_q* u_home_rf.g_entry*.fy_q* u_home_rf.g_entry*.fz_q*
  u_home_rf.g_entry*.owner_q*}]
set valid_bits [registers {u_home_rf.valid*}]
set read_b_register [registers {u_home_rf.read_b_*}]

# Take data pins alone as endpoints
# The scan inputs and scan_out carry the chains, which are no port of the
# register file.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins [get_full_name $cell]/D]
  }
  return $pins
}

set outside {}
foreach cell [all_registers -cells] {
  if {![string match "u_home_rf.*" [get_full_name $cell]]} {
    lappend outside $cell
  }
}

# Find the worst path of each port
proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    error "regfile report: no path for $args"
  }
  set path [lindex $paths 0]
  return [list [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set ports [dict create]
dict set ports "Read A" [worst -from $atom_fields -to [data_pins $outside]]
dict set ports "Read B" [worst -from [concat $partial_fields $valid_bits] -to [data_pins $read_b_register]]
dict set ports "Read C" [worst -from $partial_fields -to [data_pins $outside]]
dict set ports "Write A" [worst -to [data_pins [concat $partial_fields $valid_bits]]]
dict set ports "Write B" [worst -to [data_pins $atom_fields]]

# Write the report
set report [open $::env(REGFILE_REPORT) w]
puts $report [format "register file cells %d, flops %d, area %.1f um2" $cells $flops $area]
dict for {port result} $ports {
  lassign $result slack start end
  puts $report [format "%-8s slack %.1f ps, %s -> %s" $port $slack $start $end]
}
close $report
puts [format "regfile report: %d cells, %d flops, %.1f um2" $cells $flops $area]
