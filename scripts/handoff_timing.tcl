# SESSION
set handoff [file normalize $::env(HANDOFF_DIR)]
set kit [file normalize $::env(KIT_DIR)]
set level $::env(LEVEL)
set folder $handoff/$level

# Every file must lie in the hand-off folder or the kit.
proc allowed {path} {
  set path [file normalize $path]
  foreach root [list $::handoff $::kit] {
    if {[string first $root/ $path] == 0} {
      return $path
    }
  }
  error "$path lies outside the hand-off folder and the kit"
}

# A file that an SDC sources is held to the same rule.
rename source plain_source
proc source {args} {
  allowed [lindex $args end]
  uplevel 1 [list plain_source {*}$args]
}

foreach lib $::env(LIBS) {
  read_liberty [allowed $lib]
}
read_verilog [allowed $folder/$level.v]
link_design $level
read_spef [allowed $folder/${level}_$::env(CORNER).spef]

# CONSTRAINTS
# The delivered layouts have their trees, so the budgets count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc [allowed $folder/$level.$::env(MODE).sdc]
set_propagated_clock [all_clocks]

# RESULT
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "session done"
