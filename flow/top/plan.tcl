# Engine top floorplan figures

# Plan figures in microns
set channel 10.0
set side_margin 10.0
set north_margin 5.4
set band_min $::env(BAND_MIN)
set slice_channel 15.0
set central_gap 72.0
set core_inset 1.08

# Keep-out around macros, where the flow cuts the rows
set macro_halo $::env(MACRO_ROWS_HALO_Y)

# Measure the macros
set db [ord::get_db]
set tile [$db findMaster rse_tile]
set sram [$db findMaster fakeram_256x128]
if {$tile eq "NULL" || $sram eq "NULL"} {
  error "floorplan: rse_tile or fakeram_256x128 has no LEF view"
}
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# Count the tiles
# The RTL splits the tiles into two halves, one on each atom and return bus,
# so the count must be even.
set tile_count $::env(TILES)
if {![string is integer -strict $tile_count] || $tile_count < 6 || $tile_count > 16 || $tile_count % 2} {
  error "floorplan: TILES is $tile_count, the plan takes an even count from 6 to 16"
}
set tile_columns [expr {$tile_count / 2}]

# Size the array
# Step the columns by a whole number of M5 tracks, so that every tile snaps to
# its pin tracks alike and no channel grows past the plan.
set column_step [expr {0.048 * floor(($tile_width + $channel) / 0.048)}]
set row_step [expr {$tile_height + $channel}]
set array_width [expr {($tile_columns - 1) * $column_step + $tile_width}]
set array_height [expr {2 * $tile_height + $channel}]

# Size the die at 3:2
# A width in steps of 0.81 um keeps both sides on the site and row grid.
set die_width [expr {0.81 * ceil(($array_width + 2 * ($side_margin + $core_inset)) / 0.81)}]
while 1 {
  set die_height [expr {$die_width * 2.0 / 3.0}]
  set band [expr {$die_height - 2 * $core_inset - $north_margin - $array_height
    - $sram_height - 2 * $macro_halo}]
  if {$band >= $band_min} break
  set die_width [expr {$die_width + 0.81}]
}
set core_llx $core_inset
set core_lly $core_inset
set core_urx [expr {$die_width - $core_inset}]
set core_ury [expr {$die_height - $core_inset}]

# Tiles fill the columns from west to east in pairs, south row first. The
# first half of the tiles, on one atom and return bus, then lies west of the
# second half.
proc tile_column {index} {
  return [expr {$index / 2}]
}

proc tile_row {index} {
  return [expr {$index % 2}]
}

# Place the regions
set array_x [expr {($die_width - $array_width) / 2}]
set array_y [expr {$core_ury - $north_margin - $array_height}]
set band_bottom [expr {$core_lly + $sram_height + $macro_halo}]
set band_top [expr {$array_y - $macro_halo}]
set gap_left [expr {($die_width - $central_gap) / 2}]
set gap_right [expr {($die_width + $central_gap) / 2}]

# Spread the four slices of each half evenly
set slice_width [expr {2 * $sram_width + $slice_channel}]
set slice_step [expr {$slice_width + ($gap_left - $core_llx - 4 * $slice_width) / 3}]
set slice_x {}
for {set slice 0} {$slice < 4} {incr slice} {
  lappend slice_x [expr {$core_llx + $slice * $slice_step}]
}
for {set slice 3} {$slice >= 0} {incr slice -1} {
  lappend slice_x [expr {$core_urx - $slice * $slice_step - $slice_width}]
}
