# MARKERS
# Counts the markers in a router report. A report that has text but no
# marker the count knows is refused rather than read as clean.
proc drc_markers {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "$path is not empty, but no marker in it could be counted"
  }
  return $count
}

# ROUTED HOLD
# Each net's pins with their places, to find the nets that a repair changed.
proc net_terminals {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Repairs hold on extracted wires where it has less than the margin, then
# reroutes the nets that the new cells and their moves touched.
proc repair_routed_hold {rules stem margin route_args} {
  extract_corners $rules $stem
  if {[sta::worst_slack -min] >= $margin} {
    return 0
  }
  set before [net_terminals]
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin
  detailed_placement
  set after [net_terminals]
  set touched 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  return $touched
}

