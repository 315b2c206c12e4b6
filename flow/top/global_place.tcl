# Engine top after global placement

# Stitch the scan chains by location
source $::env(COMMON_FLOW)/scan_stitch.tcl

# Free the unit regions
# The regions have placed each unit's logic. Repair, clock and hold buffers
# join no region and could not be legalized inside one, which left the bank
# channels and the central gap without clock leaves, so the regions go here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions: freed after global placement"
