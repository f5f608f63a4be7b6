# SESSION
set handoff [file normalize $::env(HANDOFF_DIR)]
set kit [file normalize $::env(KIT_DIR)]
set level $::env(LEVEL)
set folder $handoff/$level
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]

# Every file must lie in the hand-off folder or the kit. Each file read is
# named in the log, so that the check can tell which delivered files were read.
proc allowed {path} {
  set path [file normalize $path]
  foreach root [list $::handoff $::kit] {
    if {[string first $root/ $path] == 0} {
      puts "reads [string range $path [string length $root/] end]"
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

# BLOCK VIEW
# A view session reads one delivered Liberty view of the block beside the
# kit's cells, as the only instance of a wrapper that the check wrote from it
# into the session's own folder. The wrapper has no registers, so the budgets
# count from the ideal edge, and the view's instance skips the SDC's derates,
# which its arcs carry.
if {$view ne ""} {
  read_liberty [allowed $folder/$view]
  read_verilog $::env(WRAPPER)
  link_design ${level}_view
  set ::clock_tree_built 0
  read_sdc [allowed $folder/$level.$::env(MODE).sdc]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
  set_timing_derate -late 1.0 -cell_delay [get_cells u_block]

  # Every clock of the mode must launch and capture paths through the view,
  # which a view of another mode does not.
  foreach clock [all_clocks] {
    foreach side {from to} {
      if {![llength [find_timing_paths -$side $clock -path_delay max -group_path_count 1]]} {
        error "no path $side clock [get_name $clock] through $view"
      }
    }
  }
} else {
  read_verilog [allowed $folder/$level.v]
  link_design $level
  read_spef [allowed $folder/${level}_$::env(CORNER).spef]

  # The delivered layouts have their trees, so the budgets count from the
  # mean arrival at the registers.
  set ::clock_tree_built 1
  read_sdc [allowed $folder/$level.$::env(MODE).sdc]
  set_propagated_clock [all_clocks]
  report_parasitic_annotation
}

# RESULT
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "session done"
