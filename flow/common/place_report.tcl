# Placement report and DEF

set report_file $::env(REPORTS_DIR)/place_summary.txt
set report [open $report_file w]

proc note {text} {
  upvar report report
  puts $text
  puts $report $text
}

# Time the placed design
estimate_parasitics -placement
note [format "setup wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
note [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Group the failing endpoints by the instance path of their start and end
proc module_of {name} {
  set name [lindex [split $name /] 0]
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return "(top)"
  }
  return [join [lrange $parts 0 end-1] .]
}
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path_end slack]
  set from [module_of [get_full_name [get_property $path_end startpoint]]]
  set to [module_of [get_full_name [get_property $path_end endpoint]]]
  set key "$from -> $to"
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
note "failing endpoints by start and end module (count, worst ps):"
set ranked [lsort -real -index 2 [lmap {key value} $groups {list $key {*}$value}]]
foreach entry [lrange $ranked 0 39] {
  lassign $entry key count worst
  note [format "  %6d %8.1f  %s" $count $worst $key]
}

# Count the cells by flavor
# Utilization counts the taps as the sign-off does; the cell count leaves them out.
set cells 0
set slvt 0
set flops 0
set area 0
set tap_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match "TAPCELL*" $name]} {
    set tap_area [expr {$tap_area + $cell_area}]
    continue
  }
  if {[$master getType] ne "CORE" || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match "*_SL" $name]} {
    incr slvt
  }
  if {[string match "SDF*" $name] || [string match "DFF*" $name]} {
    incr flops
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
note [format "cells %d, flops %d, SLVT %d (%.1f%%)" $cells $flops $slvt [expr {100.0 * $slvt / $cells}]]
note [format "cell area %.0f um2, taps %.0f um2, core %.0f um2, utilization %.1f%%" [expr {$area / 1e6}] \
  [expr {$tap_area / 1e6}] [expr {$core_area / 1e6}] [expr {100.0 * ($area + $tap_area) / $core_area}]]

# Report the worst paths
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report_file

write_def $::env(RESULTS_DIR)/3_place.def
