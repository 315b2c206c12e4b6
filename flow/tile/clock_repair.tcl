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
