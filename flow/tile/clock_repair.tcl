# Pair tile repair after the clock tree

# Order the scan chains by clock leaf
# Most hold buffers sat on scan links between flops of different leaves,
# whose clock paths part early. The chains are ordered before any repair.
source $::env(TILE_FLOW)/scan_order.tcl

# Count the port budgets from the built tree
# The stock step still holds the constraints of the placement, whose budgets
# count from the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Strengthen slow clock gates
# The force gates of the register file's entries drive their branch from an
# ICGx1, whose output reached 63 ps at SS once routed, over the 60 ps that
# the constraints allow. A buffer beside the gate does not help, because the
# ICGx1 then drives the buffer's input as slowly. A gate whose output is over
# 45 ps by the estimate, which read up to 24 ps under extraction on the top's
# trunks, becomes an ICGx2, and an ICGx3 if that is not enough.
set strengthened 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_pins [get_full_name $gate]/GCLK]
  foreach size {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L} {
    set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    if {$slew <= 45.0} {
      break
    }
    puts [format "clock repair: %s to %s, output at %.1f ps" [get_full_name $gate] $size $slew]
    replace_cell [get_full_name $gate] $size
    estimate_parasitics -placement
    incr strengthened
  }
}
puts "clock repair: $strengthened clock gates strengthened"

# Repair setup at SS and hold at FF
repair_timing_helper
detailed_placement

# Repair hold in scan shift
# The functional constraints hold scan_en at 0, which hides every path from a
# flop to the scan input of the next one. The shift constraints stand in for
# one hold repair, and the functional ones are read again after it.
read_sdc $::env(TILE_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(TILE_FUNC_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement

# Bring the SLVT share back and report
estimate_parasitics -placement
source $::env(COMMON_FLOW)/vt_balance.tcl
set ::env(STAGE_NAME) cts
source $::env(COMMON_FLOW)/stage_report.tcl
