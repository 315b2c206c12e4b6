# Trial timing of the placed tile

foreach lib $::env(STAGE_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 0
read_sdc $::env(TILE_FUNC_SDC)
source $::env(KIT_SET_RC)
estimate_parasitics -placement

# Report the worst path of a group of endpoints
proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    error "trial report: no path for $args"
  }
  set path [lindex $paths 0]
  return [list [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(TRIAL_REPORT) w]
puts $report [format "worst setup slack %.1f ps" [expr {[sta::worst_slack -max] * 1.0}]]

# Group the pipeline's clock gate enables by module
set groups [dict create]
foreach pin [get_pins -hierarchical u_pair_pipe.*/ENA] {
  set name [get_full_name $pin]
  regexp {^(u_pair_pipe\.(u_[a-z_]+\.)?)} $name -> module
  dict lappend groups $module $pin
}
if {[dict size $groups] == 0} {
  error "trial report: no clock gate enable in the pair pipeline"
}
set gates 0
dict for {module pins} $groups {
  lassign [worst -to $pins] slack start end
  incr gates [llength $pins]
  puts $report [format "enables of %-28s %3d gates, slack %.1f ps, %s -> %s" $module [llength $pins] $slack $start $end]
}
puts $report "pair pipeline clock gates $gates"
close $report
puts "trial report: $gates clock gate enables in the pair pipeline"
