# Engine top hold ECO

# Load both corners with the extracted parasitics
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
set block [ord::get_db_block]

# Collect the hold ends under the margin in both modes
# The routed timing of the flow read hold up to 4.5 ps better than the
# sign-off's own extraction, so every end under 10 ps at FF is taken.
set margin 10.0
set ends [dict create]
foreach sdc [list $::env(TOP_FUNC_SDC) $::env(TOP_SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
}
puts "hold eco: [dict size $ends] ends under $margin ps at FF"

# Delay each end by a buffer beside its pin
# An end takes a BUFx2 only with 40 ps of setup slack at SS, well over the
# buffer's own delay there. Ends on output ports are left to the flow.
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set added 0
set skipped 0
dict for {name slack} $ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr skipped
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < 40.0} {
    puts [format "hold eco: %s left at %.1f ps, setup slack %.1f ps" $name $slack $setup]
    incr skipped
    continue
  }
  set iterm [$block findITerm $name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_eco -net_name hold_eco
  incr added
}
puts "hold eco: $added ends delayed, $skipped left"

# Place and route the new buffers
if {$added} {
  detailed_placement
  check_placement
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
}
write_db $::env(ECO_DB_OUT)
puts "hold eco: wrote $::env(ECO_DB_OUT)"
