# SLVT share balance

# Swap SLVT cells back to their LVT twins, those with the most setup slack
# first, until the share is at the target. A swap that leaves its cell under
# the margin is taken back. Cells of the clock tree keep their flavor, since
# their outputs carry no slack and would be swapped first, which would slow
# the tree and widen its skew and slew.
set target [expr {$::env(SLVT_SHARE_TARGET) / 100.0}]
set margin $::env(SLVT_SWAP_MARGIN)

# Count the cells
set total 0
set kept_clock 0
set kept_fixed 0
set candidates {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match "TAPCELL*" $ref] || [string match "FILLER*" $ref] || [string match "DECAP*" $ref]} {
    continue
  }
  incr total
  if {![string match "*_SL" $ref]} {
    continue
  }
  set slack 1e30
  set clock 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$clock} {
    incr kept_clock
    continue
  }
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    incr kept_fixed
    continue
  }
  lappend candidates [list $cell $slack $ref]
}
set slvt [expr {[llength $candidates] + $kept_clock + $kept_fixed}]
set limit [expr {int(floor($target * $total))}]
puts [format "vt balance: %d of %d cells SLVT (%.1f%%), target %.1f%%" $slvt $total \
  [expr {100.0 * $slvt / $total}] [expr {100.0 * $target}]]

# Swap by falling slack
set swapped 0
set kept 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  if {$slvt <= $limit} {
    break
  }
  lassign $entry cell slack ref
  if {$slack < $margin} {
    break
  }
  set twin [get_lib_cells -quiet */[regsub {_SL$} $ref _L]]
  if {![llength $twin] || [get_property [lindex $twin 0] dont_use]} {
    continue
  }
  replace_cell $cell [lindex $twin 0]
  set after 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $after} {
      set after $pin_slack
    }
  }
  if {$after < $margin} {
    replace_cell $cell [lindex [get_lib_cells */$ref] 0]
    incr kept
    continue
  }
  incr swapped
  incr slvt -1
}
puts [format "vt balance: %d swapped to LVT, %d kept, %d of the clock tree and %d fixed cells kept, now %.1f%% SLVT" \
  $swapped $kept $kept_clock $kept_fixed [expr {100.0 * $slvt / $total}]]
if {$slvt > $limit} {
  puts "vt balance: SLVT share stays over the target"
}
