# Routed layout timing

# Load both corners with the extracted parasitics
define_corners slow fast
foreach lib $::env(STAGE_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(STAGE_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)
read_spef -corner slow $::env(REPORT_SPEF)
read_spef -corner fast $::env(REPORT_SPEF)

# Time the functional mode with the budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(COMMON_FLOW)/stage_report.tcl

# Time hold in scan shift
read_sdc $::env(TILE_SHIFT_SDC)
set_propagated_clock [all_clocks]
set worst [get_property [find_timing_paths -path_delay min -corner fast] slack]
set failing [llength [find_timing_paths -path_delay min -corner fast -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]]
set report [open $::env(REPORTS_DIR)/$::env(STAGE_NAME)_summary.txt a]
puts $report [format "shift hold wns %.1f ps, %d failing endpoints (fast)" $worst $failing]
close $report
puts [format "%s: shift hold wns %.1f ps, %d failing endpoints (fast)" $::env(STAGE_NAME) $worst $failing]
