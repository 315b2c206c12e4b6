# Engine top routed timing

# Load both corners with the extracted parasitics
define_corners slow fast
foreach lib $::env(ROUTED_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ROUTED_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
read_spef -corner slow $::env(ROUTED_SPEF)
read_spef -corner fast $::env(ROUTED_SPEF)
set ::clock_tree_built 1

set report [open $::env(ROUTED_REPORT) w]
proc note {text} {
  upvar report report
  puts "routed timing: $text"
  puts $report $text
}

# Report the worst slack and the failing ends of one check
proc check_slack {name delay corner} {
  upvar report report
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner] {
    set slack [get_property $path_end slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  set total 0.0
  set failing {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    lappend failing [list $slack [get_full_name [get_property $path_end endpoint]]]
  }
  note [format "%s wns %.1f ps" $name $worst]
  note [format "%s tns %.1f ps, %d failing endpoints (%s)" $name $total [llength $failing] $corner]
  foreach entry [lrange [lsort -real -index 0 $failing] 0 4] {
    note [format "  %.1f ps at %s" {*}$entry]
  }
}

# Time setup at SS and hold at FF in functional mode
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
check_slack setup max slow
check_slack hold min fast

# Time hold in scan shift
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
check_slack "shift hold" min fast

# Count the cells, the SLVT share and the buffers by the step that named them
set cells 0
set slvt 0
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match "*_SL" $master]} {
    incr slvt
  }
  if {![regexp {^(BUF|HB)} $master]} {
    continue
  }
  set kind [regsub {[0-9_]+$} [string trimleft [$inst getName] \\] ""]
  if {[string match "clkbuf*" $kind]} {
    set kind clkbuf
  }
  dict incr kinds $kind
}
note [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
set counts {}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  lappend counts "$kind $count"
}
note "buffers: [join $counts {, }]"
close $report
