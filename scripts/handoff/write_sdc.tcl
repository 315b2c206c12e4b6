# Port budgets of the routed top as plain numbers

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Evaluate the project's constraints on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set out $::env(HANDOFF_WORK)
file mkdir $out
write_sdc -no_timestamp $out/effective.sdc
puts "handoff sdc: evaluated $::env(HANDOFF_SDC)"

# Record the clock arrival at every reference register
set file [open $out/effective.sdc]
set text [read $file]
close $file
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
set table [open $out/arrivals.tsv w]
puts $table "pin\tclock\tearly_ps\tlate_ps"
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  with_output_to_variable report { report_arrival -digits 6 $pin }
  set found 0
  foreach clock [get_clocks *] {
    set head "([get_name $clock] ^) r "
    set at [string first $head $report]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "handoff sdc: no rising arrival of [get_name $clock] at $name"
    }
    puts $table [join [list $name [get_name $clock] [format %.4f $early] [format %.4f $late]] "\t"]
    incr found
  }
  if {!$found} {
    error "handoff sdc: no clock arrival at $name"
  }
}
close $table
puts "handoff sdc: [llength $references] reference registers"

# Record each port's slack with and without common path credit
# The credit that the reference register shares with a port's own register
# has no place in a plain number, so the difference is carried into it.
proc slack_text {value} {
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
    return INF
  }
  return [format %.4f $value]
}

set clock_ports [get_ports {clk axi_clk}]
set slacks {}
foreach crpr {1 0} {
  sta::set_crpr_enabled $crpr
  foreach port [get_ports *] {
    if {$port in $clock_ports} {
      continue
    }
    dict set slacks [get_full_name $port] $crpr [list [slack_text [get_property $port slack_max]] \
      [slack_text [get_property $port slack_min]]]
  }
}
sta::set_crpr_enabled 1
set table [open $out/credits.tsv w]
puts $table "port\tsetup_ps\tsetup_plain_ps\thold_ps\thold_plain_ps"
dict for {port values} $slacks {
  lassign [dict get $values 1] setup hold
  lassign [dict get $values 0] setup_plain hold_plain
  puts $table [join [list $port $setup $setup_plain $hold $hold_plain] "\t"]
}
close $table
puts "handoff sdc: [dict size $slacks] port slacks with and without credit"
