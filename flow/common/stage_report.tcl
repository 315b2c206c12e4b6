# Stage summary

set report_file $::env(REPORTS_DIR)/$::env(STAGE_NAME)_summary.txt
set report [open $report_file w]

proc note {text} {
  upvar report report
  puts "$::env(STAGE_NAME): $text"
  puts $report $text
}

# Time setup at the slow corner and hold at the fast one
# The worst slack of a corner comes from its own path search, so that a
# figure never mixes the corners.
foreach {check corner delay} {setup slow max hold fast min} {
  set worst [get_property [find_timing_paths -path_delay $delay -corner $corner] slack]
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr failing
  }
  note [format "%s wns %.1f ps" $check $worst]
  note [format "%s tns %.1f ps, %d failing endpoints (%s)" $check $total $failing $corner]
}

# Count the cells by kind and flavor
set cells 0
set slvt 0
set flops 0
set clock_buffers 0
set hold_buffers 0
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
  if {[string match "clkbuf*" [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match "hold*" [$inst getName]]} {
    incr hold_buffers
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
note [format "cells %d, flops %d, SLVT %d (%.1f%%)" $cells $flops $slvt [expr {100.0 * $slvt / $cells}]]
note [format "clock buffers %d, hold buffers %d" $clock_buffers $hold_buffers]
note [format "cell area %.0f um2, taps %.0f um2, core %.0f um2, utilization %.1f%%" [expr {$area / 1e6}] \
  [expr {$tap_area / 1e6}] [expr {$core_area / 1e6}] [expr {100.0 * ($area + $tap_area) / $core_area}]]
close $report

# Append the clock latency and the worst paths
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $report_file
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report_file
