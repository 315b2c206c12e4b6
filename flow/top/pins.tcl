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
# The ports of each tile chain stand over that tile's own scan pins, so the
# port registers reach the tile straight down on M7. The top's own chains are
# spread over the width in chain order, because the stitcher cuts their strips
# from west to east. Pins keep 20 M5 tracks (0.96 um) apart.
set top_first [lindex $::env(SCAN_CHAINS) 1]
set tile_chains [expr {$top_first / $tile_count}]
set wanted {}
for {set chain 0} {$chain < $top_first} {incr chain} {
  set index [expr {$chain / $tile_chains}]
  set bit [expr {$chain % $tile_chains}]
  set tile_x [expr {$array_x + [tile_column $index] * $column_step}]
  foreach direction {in out} {
    set box [[$tile findMTerm "scan_${direction}\[$bit\]"] getBBox]
    lappend wanted [list "scan_${direction}\[$chain\]" [expr {$tile_x + [ord::dbu_to_microns [$box xMin]]}]]
  }
}
foreach {clock first count} $::env(SCAN_CHAINS) {
  for {set chain 0} {$chain < $count} {incr chain} {
    if {$clock eq "clk"} {
      set x [expr {$core_llx + ($chain + 0.5) * ($core_urx - $core_llx) / $count}]
    } else {
      set x [expr {$die_width / 2}]
    }
    set port [expr {$first + $chain}]
    lappend wanted [list "scan_in\[$port\]" $x] [list "scan_out\[$port\]" $x]
  }
}
lappend wanted [list scan_en [expr {$die_width / 2}]]
set next 0
foreach entry [lsort -real -index 1 $wanted] {
  lassign $entry name x
  set x [expr {max(0.012 + 0.048 * round(($x - 0.012) / 0.048), $next)}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
  set next [expr {$x + 0.96}]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 4 -min_distance_in_tracks
