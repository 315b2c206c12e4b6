# Tile array and SRAM slices

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# Find the tiles and banks
set tiles {}
set atom_banks {}
set force_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "rse_tile" && [regexp {^g_tile\[(\d+)\][./]u_tile$} $name -> index]} {
    dict set tiles $index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {^g_bank\[(\d+)\][./]u_atom_sram[./]} $name -> index]} {
    dict set atom_banks $index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {^g_bank\[(\d+)\][./]u_force_bank[./]} $name -> index]} {
    dict set force_banks $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the plan"
  }
}
if {[dict size $tiles] != $tile_count || [dict size $atom_banks] != 8 || [dict size $force_banks] != 8} {
  error "floorplan: found [dict size $tiles] tiles, [dict size $atom_banks] atom banks and\
    [dict size $force_banks] force banks, expected $tile_count, 8 and 8"
}
puts [format "floorplan: %d tiles of %.3f x %.3f um in %d columns" $tile_count $tile_width $tile_height $tile_columns]

# Place the tile array
dict for {index inst} $tiles {
  set column [tile_column $index]
  set row [tile_row $index]
  set x [expr {$array_x + $column * $column_step}]
  set y [expr {$array_y + $row * $row_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  dict set array $column $row [$inst getBBox]
}

# Place the bank slices
# The atom bank is mirrored so that the pins of both banks face the channel
# between them.
for {set bank 0} {$bank < 8} {incr bank} {
  set x [lindex $slice_x $bank]
  place_macro -macro_name [[dict get $atom_banks $bank] getName] -location [list $x $core_lly] -orientation MY
  set x [expr {$x + $sram_width + $slice_channel}]
  place_macro -macro_name [[dict get $force_banks $bank] getName] -location [list $x $core_lly] -orientation R0
}

# Keep the placer out of the tile channels
# Global placement would fill the channels between tile columns with band
# logic. Soft blockages leave them to the buffers that repair needs there.
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
for {set column 1} {$column < $tile_columns} {incr column} {
  set west [dict get $array [expr {$column - 1}] 0]
  set east [dict get $array $column 1]
  create_blockage -soft -region [list [microns [$west xMax]] [microns [$west yMin]] \
    [microns [$east xMin]] [microns [$east yMax]]]
}
set south_west [dict get $array 0 0]
set north_east [dict get $array [expr {$tile_columns - 1}] 1]
create_blockage -soft -region [list [microns [$south_west xMin]] [microns [$south_west yMax]] \
  [microns [$north_east xMax]] [microns [[dict get $array 0 1] yMin]]]

# Keep the placer out of the SRAM row between slices
# Over the SRAMs only M5 to M7 are free, so wires between the SRAM row and the
# band are scarce there. Soft blockages over the backs of the slices send the
# logic that needs no SRAM pin up into the band, and leave each slice channel
# to its bank. The central gap stays open for the register block.
for {set bank 0} {$bank < 7} {incr bank} {
  if {$bank == 3} {
    continue
  }
  set west [[dict get $force_banks $bank] getBBox]
  set east [[dict get $atom_banks [expr {$bank + 1}]] getBBox]
  create_blockage -soft -region [list [microns [$west xMax]] [microns [$west yMin]] \
    [microns [$east xMin]] [microns [$west yMax]]]
}
