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

# Bus multiplexers in the band over the central gap
# The two atom buses and the unload each gather 128 bits from all eight banks.
# Placed freely they sink into the SRAM row, where only M6 runs across the
# SRAMs, so they are held in the band above the gap. The bank data then rise
# in their slice channels and cross in the band.
set width [expr {3 * ($gap_east - $gap_west)}]
set bottom [expr {$sram_top + $halo}]
set region [odb::dbRegion_create $block buses]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - $width / 2}] $bottom [expr {$middle + $width / 2}] \
  [expr {$bottom + [ord::microns_to_dbu 32.4]}]
set group [odb::dbGroup_create $region buses]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_interconnect\.u_atom_network\.g_bus\[\d+\]\.u_bus[./]|^u_unload[./]} $name]} {
    $group addInst $inst
    incr count
  }
}
puts "regions: $count cells of the buses and the unload over the central gap"
