# Block views for the level above

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(ABSTRACT_RC)

# Time the block as it stands
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Write one corner's timing model, and the outline once
# The model takes the clock's source latency as part of each arc, so that is
# zeroed here and the level above adds its own tree.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_NAME) $::env(ABSTRACT_LIB_OUT)
puts "abstract: wrote $::env(ABSTRACT_LIB_OUT)"
if {[info exists ::env(ABSTRACT_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF_OUT)
  puts "abstract: wrote $::env(ABSTRACT_LEF_OUT)"
}
