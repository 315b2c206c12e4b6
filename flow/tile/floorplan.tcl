# Pair tile floorplan

source $::env(COMMON_FLOW)/scan_swap.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Measure the home register file
set rf_prefix "$::env(HOME_RF_INSTANCE)."
set rf_insts {}
set rf_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string first $rf_prefix [$inst getName]] == 0} {
    lappend rf_insts $inst
    set rf_area [expr {$rf_area + $area}]
  }
}
if {![llength $rf_insts]} {
  error "floorplan: no cell under $::env(HOME_RF_INSTANCE)"
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "floorplan: cells %.0f um2, core %.0f um2, utilization %.1f%%" \
  [expr {$cell_area / 1e6}] [expr {$core_area / 1e6}] [expr {100.0 * $cell_area / $core_area}]]
puts [format "floorplan: home register file %d cells, %.0f um2" [llength $rf_insts] [expr {$rf_area / 1e6}]]

# Place the home register file against the south edge
# The region spans the middle three fifths of the width, between the atom
# inputs to the west and the force returns to the east, and is as tall as
# its cells need at 80% fill. It is inclusive, so the first multiply stages
# and the port registers can share it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [expr {[$core dx] * 3 / 5}]
set height [expr {int(ceil($rf_area / 0.8 / $width / $row_height)) * $row_height}]
set x0 [expr {[$core xMin] + ([$core dx] - $width) / 2}]
set y0 [$core yMin]
set region [odb::dbRegion_create $block home_rf]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
set group [odb::dbGroup_create $region home_rf]
foreach inst $rf_insts {
  $group addInst $inst
}
puts [format "floorplan: home register file region %.1f x %.1f um" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
