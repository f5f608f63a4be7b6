# PORT BUDGET REFERENCE
# A port budget counts from the clock's mean arrival at the registers. Once
# the tree is built, budget_clock returns the clock and the rising-edge
# register whose late and early arrivals both lie nearest their means, to be
# used as -reference_pin. Before the tree it returns the clock alone, so the
# budget counts from the ideal edge. Macros are left out, because their
# branches are built early on purpose.
proc budget_clock {clock} {
  set ::budget_gap($clock) 0.0
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [get_clocks $clock]

  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    lappend pins [list [get_full_name $pin] $late $early]
  }
  if {![llength $pins]} {
    error "budget_clock: $clock reaches no rising-edge register after the tree"
  }

  set late_mean 0.0
  set early_mean 0.0
  foreach entry $pins {
    set late_mean [expr {$late_mean + [lindex $entry 1]}]
    set early_mean [expr {$early_mean + [lindex $entry 2]}]
  }
  set late_mean [expr {$late_mean / [llength $pins]}]
  set early_mean [expr {$early_mean / [llength $pins]}]

  # Ties go to the first name in order, so every tool picks the same pin.
  set best ""
  set best_gap 0.0
  foreach entry [lsort -index 0 $pins] {
    lassign $entry name late early
    set gap [expr {max(abs($late - $late_mean), abs($early - $early_mean))}]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  set ::budget_gap($clock) $best_gap
  return [list -clock $clock -reference_pin [get_pins $best]]
}

# The reference register's arrivals may lie up to this far from the means.
proc budget_gap {clock} {
  return $::budget_gap($clock)
}
