# Pair tile placement finish

# Repair setup on the placed wires
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

source $::env(COMMON_FLOW)/vt_balance.tcl
source $::env(COMMON_FLOW)/place_report.tcl
