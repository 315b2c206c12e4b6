# Engine top after global placement

set block [ord::get_db_block]

# Move the scan port registers beside their pins
# Timing-driven placement pulled some of them down the side margins toward
# the tiles' scan pins, where the clock tree reached them 45 ps after the
# other port registers. Two rows under their pins on the north edge they
# share the leaves of the north row, and the stitcher then finds each top
# chain's ends there.
set core_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_scan_chain\[(\d+)\]\.scan_port_(in|out)_q} $name -> chain direction]} {
    continue
  }
  set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "global place: $name has no port scan_${direction}\[$chain\]"
  }
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] [expr {$core_top - 3 * $row_height}]
  incr moved
}
puts "global place: $moved scan port registers beside their pins"

# Stitch the scan chains by location
source $::env(COMMON_FLOW)/scan_stitch.tcl

# Free the unit regions
# The regions have placed each unit's logic. Repair, clock and hold buffers
# join no region and could not be legalized inside one, which left the bank
# channels and the central gap without clock leaves, so the regions go here.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions: freed after global placement"
