# Pair tile global route finish

# Bring the SLVT share back and report
# A swap between flavors keeps the cell's footprint and pins, so the routes
# stand.
source $::env(COMMON_FLOW)/vt_balance.tcl
set ::env(STAGE_NAME) groute
source $::env(COMMON_FLOW)/stage_report.tcl
