# Unit regions of the top

set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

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

# Raise the bank channels 27 um into the band
set channel_top [expr {$sram_top + $halo + [ord::microns_to_dbu 27.0]}]

# Unload along the band's lowest rows
# The unload gathers 120 bits from each of the eight force banks. Held with
# the buses over the gap, its inputs from the four banks of each half met at
# the region's lower corners, where the trial route ran one track over on
# the gcell column beside the corner whatever the region's size. In a strip
# over the bank channels' mouths, its selection spreads toward each bank.
set unload_top [expr {$channel_top + [ord::microns_to_dbu 20.0]}]
set region [odb::dbRegion_create $block unload]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [[$block getCoreArea] xMin] $channel_top [[$block getCoreArea] xMax] $unload_top
set group [odb::dbGroup_create $region unload]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_unload[./]} $name]} {
    $group addInst $inst
    incr count
  }
}
puts "regions: $count cells of the unload along the band"

# Bus logic in the band over the central gap
# The two atom buses each gather 128 bits from all eight banks. Placed freely
# they sink into the SRAM row, where only M5 to M7 run across the SRAMs, so
# they are held in the band above the gap. Each return bus sends its
# registered return to all eight bank queues, so its output registers and
# arbiter stand there too, in reach of the banks at both ends. The region
# starts above the unload's strip and is no wider than the gap, because over
# the middle slices it crowded their channel mouths.
set width [expr {$gap_east - $gap_west}]
set region [odb::dbRegion_create $block buses]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - $width / 2}] $unload_top [expr {$middle + $width / 2}] \
  [expr {$channel_top + [ord::microns_to_dbu 54.0]}]
set group [odb::dbGroup_create $region buses]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_interconnect\.u_atom_network\.g_bus\[\d+\]\.u_bus[./]} $name]
      || [regexp {^u_interconnect\.u_return_network\.g_bus\[\d+\]\.u_bus\.(bus_|full_seen|sent_before|u_arbiter)} $name]} {
    $group addInst $inst
    incr count
  }
}
puts "regions: $count cells of the buses over the central gap"

# Register block in the central gap
# The AXI pins enter the gap from the south. Placed freely, the register
# block spread over the tops of the middle slices, where the bank data run
# to the buses, and crowded the band's lowest rows. The regions guide the
# global placement alone and are freed after it.
set region [odb::dbRegion_create $block registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$gap_west + $halo}] [[$block getCoreArea] yMin] \
  [expr {$gap_east - $halo}] $sram_top
set group [odb::dbGroup_create $region registers]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_axi_regs[./]|^u_axi_reset_sync[./]} $name]} {
    $group addInst $inst
    incr count
  }
}
puts "regions: $count cells of the register block in the central gap"

# Tile column registers under their columns
# The per-tile atom queues, the configuration copy of each column and each
# tile's reset register talk to the pins of the tiles above them. Each
# column's registers are held in a strip of the band under it. The registers
# that hold each tile's returns stay free, because the return bus arbitrates
# over them and selects their data in the same cycle. Held under the columns,
# that loop ran out to the far column and back and missed by 82 ps.
source [file join [file dirname [info script]] plan.tcl]
set column_strip [ord::microns_to_dbu 21.6]
set columns {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_tile\[(\d+)\][./]u_tile$} $name -> index]} {
    set column [tile_column $index]
    set box [$inst getBBox]
    if {![dict exists $columns $column] || [$box yMin] < [lindex [dict get $columns $column] 1]} {
      dict set columns $column [list [$box xMin] [$box yMin] [$box xMax]]
    }
  }
}
dict for {column box} $columns {
  lassign $box left array_bottom right
  set top [expr {$array_bottom - $halo}]
  set region [odb::dbRegion_create $block "column_$column"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [expr {$top - $column_strip}] $right $top
  dict set column_groups $column [odb::dbGroup_create $region "column_$column"]
  dict set column_counts $column 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_interconnect\.u_atom_network\.g_tile\[(\d+)\]\.|^g_tile\[(\d+)\]\.} $name -> atom_tile own_tile]} {
    set column [tile_column [expr {$atom_tile ne "" ? $atom_tile : $own_tile}]]
  } elseif {![regexp {^g_column\[(\d+)\]\.} $name -> column]} {
    continue
  }
  [dict get $column_groups $column] addInst $inst
  dict incr column_counts $column
}
dict for {column count} $column_counts {
  puts "regions: $count cells under tile column $column"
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
  set atom_box [$atom getBBox]
  set force_box [$force getBBox]
  set region [odb::dbRegion_create $block "bank_$bank"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$atom_box xMax] + $halo}] [$atom_box yMin] \
    [expr {[$force_box xMin] - $halo}] $channel_top
  set group [odb::dbGroup_create $region "bank_$bank"]
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match "g_bank\\\[$bank\\\].u_force_bank.*" $name]
        || [string match "u_interconnect.u_return_network.g_bank\\\[$bank\\\].*" $name]} {
      $group addInst $inst
      incr count
    }
  }
  puts "regions: $count cells of bank $bank in its slice"
}
