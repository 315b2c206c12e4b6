# Trial global route of the placed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route the placed design
# The clock nets are still ideal and get their trees later, so the route
# leaves them out.
pin_access
global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS) -skip_large_fanout_nets 1000 \
  -congestion_report_file $::env(REPORTS_DIR)/trial_route_congestion.rpt
estimate_parasitics -global_routing
set routed_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set routed_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Repair on the routes, as the routing stage of the flow does
# Long nets of the band come out about 40% heavier on their routes than
# placement estimates them, so the repair sizes their buffers again here.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100

# Repair hold on the routes
# With ideal clocks the SRAM pins' 50 ps of hold and the scan ports miss
# before any repair, which the flow gives them after the tree.
repair_timing -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/trial_route_congestion.rpt
estimate_parasitics -global_routing

# Report overflow and slack
set report_file $::env(REPORTS_DIR)/trial_route.txt
set report [open $report_file w]
puts $report [format "routed setup wns %.1f ps, tns %.1f ps, before repair" $routed_wns $routed_tns]
puts $report [format "setup wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Count failing endpoints by the unit of their start and end
proc unit_of {name} {
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] < 2} {
    return "(top)"
  }
  return [lindex $parts 0]
}
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path_end slack]
  set key "[unit_of [get_full_name [get_property $path_end startpoint]]] -> [unit_of [get_full_name [get_property $path_end endpoint]]]"
  if {[dict exists $units $key]} {
    lassign [dict get $units $key] count worst
    dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set units $key [list 1 $slack]
  }
}
puts $report "failing endpoints by unit (count, worst ps):"
foreach entry [lsort -real -index 2 [lmap {key value} $units {list $key {*}$value}]] {
  lassign $entry key count worst
  puts $report [format "  %6d %8.1f  %s" $count $worst $key]
}
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report_file
