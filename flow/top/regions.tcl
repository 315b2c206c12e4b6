# Unit regions of the top

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

# Sort the cells into units
proc unit_of {name} {
  if {[regexp {^u_unload[./]} $name]} {
    return unload
  }
  if {[regexp {^u_interconnect\.u_atom_network\.g_bus\[\d+\]\.u_bus[./]} $name]
      || [regexp {^u_interconnect\.u_return_network\.g_bus\[\d+\]\.u_bus\.(bus_|full_seen|sent_before|u_arbiter)} $name]} {
    return buses
  }
  if {[regexp {^u_axi_regs[./]|^u_axi_reset_sync[./]} $name]} {
    return registers
  }
  if {[regexp {^u_interconnect\.u_atom_network\.g_tile\[(\d+)\]\.|^g_tile\[(\d+)\]\.} $name -> atom_tile own_tile]} {
    return "column [tile_column [expr {$atom_tile ne {} ? $atom_tile : $own_tile}]]"
  }
  if {[regexp {^g_column\[(\d+)\]\.} $name -> column]} {
    return "column $column"
  }
  if {[regexp {^g_bank\[(\d+)\]\.u_force_bank\.|^u_interconnect\.u_return_network\.g_bank\[(\d+)\]\.} $name -> force return]} {
    return "bank [expr {$force ne {} ? $force : $return}]"
  }
  return {}
}
set units {}
set unit_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [unit_of [string map {\\ {}} [$inst getName]]]
  if {$unit eq {}} {
    continue
  }
  set master [$inst getMaster]
  dict lappend units $unit $inst
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[dict exists $unit_area $unit]} {
    set area [expr {$area + [dict get $unit_area $unit]}]
  }
  dict set unit_area $unit $area
}

# Size each region from its cells
# A region holds its unit's cells at a fill of 0.30, which the bank regions
# had in the release 1.2 top, whose route held; the tree's hold buffers and
# repair join them later up to the placement density. Cells of other units
# keep out of the regions, so a region no larger than its unit needs leaves
# the rest of the band to the sequencer and the networks.
set region_fill 0.30
set column_fill 0.13
set density $::env(PLACE_DENSITY)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_floor [expr {[ord::microns_to_dbu $band_bottom]}]
set band_ceiling [expr {[ord::microns_to_dbu $band_top]}]
proc rows_for {area width fill row_height} {
  return [expr {$row_height * int(ceil($area / $fill / $width / $row_height))}]
}
proc largest {unit_area prefix} {
  set largest 0.0
  dict for {unit area} $unit_area {
    if {[string match "$prefix *" $unit]} {
      set largest [expr {max($largest, $area)}]
    }
  }
  return $largest
}

# Hold a unit's cells to its region, at most at the given fill
proc hold_to_region {name insts box limit} {
  set region [odb::dbRegion_create [ord::get_db_block] [string map {{ } _} $name]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region [string map {{ } _} $name]]
  set cells 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lassign $box x0 y0 x1 y1
  set room [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  set fill [expr {$room > 0 ? $cells / $room : 1e9}]
  puts [format "regions: %s, %d cells of %.1f um2 in %.2f x %.2f um (fill %.3f)" $name [llength $insts] $cells \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] $fill]
  if {$fill > $limit} {
    error [format "regions: %s needs %.1f um2 at a fill of %.2f and has %.1f" $name \
      [expr {$cells / $limit}] $limit $room]
  }
  return $cells
}

# Find the SRAMs on either side of the central gap
set sram_top 0
set gap_west 0
set gap_east [[$block getDieArea] xMax]
set middle [expr {$gap_east / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set sram_top [expr {max($sram_top, [$box yMax])}]
  if {[$box xMax] <= $middle} {
    set gap_west [expr {max($gap_west, [$box xMax])}]
  } else {
    set gap_east [expr {min($gap_east, [$box xMin])}]
  }
}

# Raise the bank channels into the band
# Each bank's region fills the channel between its two SRAMs and rises into
# the band as far as the largest bank needs.
set atom_box [[$block findInst {g_bank\[0\].u_atom_sram.u_macro}] getBBox]
set force_box [[$block findInst {g_bank\[0\].u_force_bank.u_sram.u_macro}] getBBox]
set channel_width [expr {[$force_box xMin] - $halo - [$atom_box xMax] - $halo}]
set channel_room [expr {double($channel_width) * ($band_floor - [$atom_box yMin])}]
set rise [rows_for [expr {max(0.0, [largest $unit_area bank] - $region_fill * $channel_room)}] $channel_width \
  $region_fill $row_height]
set channel_top [expr {$band_floor + $rise}]

# Unload along the band's lowest rows
# The unload gathers 120 bits from each of the eight force banks. Held with
# the buses over the gap, its inputs from the four banks of each half met at
# the region's lower corners, where the trial route ran one track over on
# the gcell column beside the corner whatever the region's size. In a strip
# over the bank channels' mouths, its selection spreads toward each bank.
set core [$block getCoreArea]
set share_unload 0.23
set unload_top [expr {$channel_top + $row_height * round($share_unload * ($band_ceiling - $band_floor) / $row_height)}]

# Hold the column strips under the array
# The per-tile atom queues, the configuration copy of each column and each
# tile's reset register talk to the pins of the tiles above them. The
# registers that hold each tile's returns stay free, because the return bus
# arbitrates over them and selects their data in the same cycle. Held under
# the columns, that loop ran out to the far column and back and missed by
# 82 ps.
set tile_box [[$block findInst {g_tile\[0\].u_tile}] getBBox]
set column_strip [rows_for [largest $unit_area column] [$tile_box dx] $column_fill $row_height]

# Check that the band stacks the regions
# Over the central gap the bus region stands on the unload strip and runs up
# to the band's top, beside the column strips of the two middle columns.
set width [expr {$gap_east - $gap_west}]
set bus_height [rows_for [dict get $unit_area buses] $width $region_fill $row_height]
set stack [expr {$unload_top - $band_floor + max($bus_height, $column_strip)}]
puts [format "regions: band %.2f um, bank channels rise %.2f um, unload strip %.2f um, buses at least %.2f um,\
  column strips %.2f um, stack %.2f um" [ord::dbu_to_microns [expr {$band_ceiling - $band_floor}]] \
  [ord::dbu_to_microns $rise] [ord::dbu_to_microns [expr {$unload_top - $channel_top}]] \
  [ord::dbu_to_microns $bus_height] [ord::dbu_to_microns $column_strip] [ord::dbu_to_microns $stack]]
if {$band_floor + $stack > $band_ceiling} {
  error [format "regions: the band of %.2f um is lower than the %.2f um that its regions stack up to" \
    [ord::dbu_to_microns [expr {$band_ceiling - $band_floor}]] [ord::dbu_to_microns $stack]]
}

# Place the unload strip
# Its height comes from the band, not from its cells: sized at the region
# fill it was one row high, and the unload's paths missed by 686 ps.
hold_to_region unload [dict get $units unload] [list [$core xMin] $channel_top [$core xMax] $unload_top] \
  $density

# Bus logic in the band over the central gap
# The two atom buses each gather 128 bits from all eight banks. Placed freely
# they sink into the SRAM row, where only M5 to M7 run across the SRAMs, so
# they are held in the band above the gap. Each return bus sends its
# registered return to all eight bank queues, so its output registers and
# arbiter stand there too, in reach of the banks at both ends. The region is
# no wider than the gap, because over the middle slices it crowded their
# channel mouths, and it takes the band's full height above the unload strip
# to keep the bus multiplexers' room.
set bus_box [list [expr {$middle - $width / 2}] $unload_top [expr {$middle + $width / 2}] $band_ceiling]
set shared_cells [hold_to_region buses [dict get $units buses] $bus_box $region_fill]

# Register block in the central gap
# The AXI pins enter the gap from the south. Placed freely, the register
# block spread over the tops of the middle slices, where the bank data run
# to the buses, and crowded the band's lowest rows. The regions guide the
# global placement alone and are freed after it.
hold_to_region registers [dict get $units registers] \
  [list [expr {$gap_west + $halo}] [$core yMin] [expr {$gap_east - $halo}] $sram_top] $density

# Tile column registers under their columns
# The strips of the middle columns reach over the central gap, where they
# share the band's top with the buses. That shared room must hold both
# units' cells at the region fill.
lassign $bus_box bus_x0 bus_y0 bus_x1 bus_y1
set shared_room [expr {double($bus_x1 - $bus_x0) * ($bus_y1 - $bus_y0)}]
for {set column 0} {$column < $tile_columns} {incr column} {
  set box [[$block findInst "g_tile\\\[[expr {2 * $column}]\\\].u_tile"] getBBox]
  set strip [list [$box xMin] [expr {$band_ceiling - $column_strip}] [$box xMax] $band_ceiling]
  set cells [hold_to_region "column $column" [dict get $units "column $column"] $strip $column_fill]
  set overlap [expr {max(0, min($bus_x1, [$box xMax]) - max($bus_x0, [$box xMin]))}]
  if {$overlap > 0} {
    set shared_cells [expr {$shared_cells + $cells}]
    set shared_room [expr {$shared_room + double([$box dx] - $overlap) * $column_strip}]
  }
}
set shared_room [expr {$shared_room / [ord::microns_to_dbu 1.0] ** 2}]
puts [format "regions: buses and the middle column strips, %.1f um2 of cells in %.1f um2 (fill %.3f)" \
  $shared_cells $shared_room [expr {$shared_cells / $shared_room}]]
if {$shared_cells > $region_fill * $shared_room} {
  error [format "regions: the buses and the middle column strips need %.1f um2 at a fill of %.2f and share %.1f" \
    [expr {$shared_cells / $region_fill}] $region_fill $shared_room]
}

# Bank logic in its slice
# Each force bank reads, adds and writes back through the SRAM pins on its
# channel, and its return queue feeds it. Placed freely, the queues of
# neighbouring banks gathered over one SRAM, where only the band's edge was
# left to route them. Each bank's logic and queue are held in its slice
# channel, which runs on up into the band. A strip across the whole slice
# overflowed where the logic over the force bank turned back to the channel.
for {set bank 0} {$bank < 8} {incr bank} {
  set atom [$block findInst "g_bank\\\[$bank\\\].u_atom_sram.u_macro"]
  set force [$block findInst "g_bank\\\[$bank\\\].u_force_bank.u_sram.u_macro"]
  if {$atom eq "NULL" || $force eq "NULL"} {
    error "regions: the SRAMs of bank $bank are missing"
  }
  hold_to_region "bank $bank" [dict get $units "bank $bank"] \
    [list [expr {[[$atom getBBox] xMax] + $halo}] [[$atom getBBox] yMin] [expr {[[$force getBBox] xMin] - $halo}] \
    $channel_top] $region_fill
}
