# Engine top pins

source [file join [file dirname [info script]] plan.tcl]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Clocks at the south centre
# M5 tracks lie at 0.012 + 0.048 k, so the clocks go four tracks apart
# either side of the middle.
set middle [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list [expr {$middle - 0.192}] 0] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name axi_clk -layer M5 -location [list [expr {$middle + 0.192}] 0] -pin_size {0.024 0.4} -force_to_die_boundary

# Streams on the west edge beside the band
set_io_pin_constraint -pin_names [port_names {atom_in_* force_out_*}] -region left:$band_bottom-$band_top

# Register bus and resets on the south edge in the central gap
set_io_pin_constraint -pin_names [port_names {s_axi_* irq rst_n axi_rst_n}] -region bottom:$gap_left-$gap_right

# Scan on the north edge
set_io_pin_constraint -pin_names [port_names {scan_*}] -region top:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 4 -min_distance_in_tracks
