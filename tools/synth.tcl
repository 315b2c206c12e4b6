# Synthesis of one level

# Read the settings
foreach name {SYNTH_TOP SYNTH_FILELIST SYNTH_SDC SYNTH_LIBS SYNTH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synthesis needs $name"
  }
}
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Read the file list
set sources {}
set include_dirs {}
set list_file [open $::env(SYNTH_FILELIST)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  foreach word $line {
    if {[string match "+incdir+*" $word]} {
      lappend include_dirs {*}[lrange [split $word +] 2 end]
    } else {
      lappend sources $word
    }
  }
}
close $list_file
puts "synthesis: $top from [llength $sources] files"

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count [setting SYNTH_THREADS 4]
set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]
set figures [setting SYNTH_FIGURES]
if {[llength $figures]} {
  set_layout_estimate -figures $figures
}

# Sources
set read_options [list -top $top -ignore_assertions]
foreach dir $include_dirs {
  lappend read_options -include $dir
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Keep every register of the text under its own name and polarity, so that
# the scan swap finds a plain flop for each and equivalence pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep module names on the cells for placement regions and path reports
set keep_modules [setting SYNTH_KEEP_MODULES]
if {[llength $keep_modules]} {
  set_keep_hierarchy {*}$keep_modules
}

# Constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR .] $::env(SYNTH_SDC)

# Build
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# Write the netlist and reports
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
write_register_record -flat $out/registers.tsv
puts "synthesis: wrote $out/$top.v"
