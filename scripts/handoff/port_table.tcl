# Slack tables of a timing session

proc slack_text {value} {
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
    return INF
  }
  return [format %.4f $value]
}

# Write the worst setup and hold slack of every signal port but the clocks
proc write_port_slacks {path who} {
  set clock_ports [get_ports {clk axi_clk}]
  set table [open $path w]
  puts $table "port\tdirection\tsetup_ps\thold_ps"
  set count 0
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    if {$port in $clock_ports || [get_property $port direction] ni {input output}} {
      continue
    }
    puts $table [join [list [get_full_name $port] [get_property $port direction] \
      [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]] "\t"]
    incr count
  }
  close $table
  puts "$who: $count ports written to $path"
}
