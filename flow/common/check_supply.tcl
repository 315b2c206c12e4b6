# Supply check

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    puts "supply check: [$net getName]"
    check_power_grid -net [$net getName]
  }
}
