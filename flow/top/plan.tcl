# Engine top floorplan figures

# Plan figures in microns
set channel 10.0
set side_margin 10.0
set north_margin 5.4
set band_min 50.0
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

# Size the array
# Step the columns by a whole number of M5 tracks, so that every tile snaps to
# its pin tracks alike and no channel grows past the plan.
set column_step [expr {0.048 * floor(($tile_width + $channel) / 0.048)}]
set row_step [expr {$tile_height + $channel}]
set array_width [expr {5 * $column_step + $tile_width}]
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

# Tiles 0 to 5 form the west half of the array and 6 to 11 the east half,
# each half on its own atom and return bus. A half fills three columns,
# south row first.
proc tile_column {index} {
  return [expr {3 * ($index / 6) + ($index % 6) / 2}]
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
