# Pair tile pins

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]

proc south {from to} {
  upvar width width
  return [format "bottom:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Group the pins by interface along the south edge, west to east
set_io_pin_constraint -region [south 0.04 0.40] -pin_names [port_names atom_*]
set_io_pin_constraint -region [south 0.40 0.48] -pin_names [port_names {cfg_* rst_n}]
set_io_pin_constraint -region [south 0.49 0.51] -pin_names [port_names clk]
set_io_pin_constraint -region [south 0.52 0.60] -pin_names [port_names {scan_* idle}]
set_io_pin_constraint -region [south 0.60 0.96] -pin_names [port_names force_*]
