# SESSION
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

foreach path [concat $::env(LIBS) $::env(PAIR_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PAIR_SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PAIR_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design greengage_ec

# PARASITICS
set pairs [lsort [lmap cell [get_cells -filter "ref_name == ec_pair" *] {get_full_name $cell}]]
if {$pairs ne {u_pair0 u_pair1 u_pair2 u_pair3}} {
  error "expected u_pair0 to u_pair3 as ec_pair, found '$pairs'"
}
read_spef $::env(TOP_SPEF)
foreach pair $pairs {
  read_spef -path $pair $::env(PAIR_SPEF)
}
report_parasitic_annotation

# CONSTRAINTS
# The SDC's port budgets are taken against the routed tree, so the tree is
# declared built before the SDC is read.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# One path to each endpoint, every endpoint, sorted by the check it ends on.
# Latch, clock gating, output and max delay ends count as setup or hold by
# their side. The accessors are called as plain commands, because the object
# form had not finished 30,000 paths after 14 minutes, where these take a second.
proc check_name {path_end side} {
  set role [sta::PathEnd_check_role $path_end]
  if {$role in {recovery removal}} {
    return $role
  }
  return [expr {$side eq "max" ? "setup" : "hold"}]
}

foreach check {setup hold recovery removal} {
  set count($check) 0
  set wns($check) ""
  set tns($check) 0.0
  set failing($check) 0
}
set roles [dict create]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1e30]
  foreach path_end $ends {
    set check [check_name $path_end $side]
    dict incr roles "$side [sta::PathEnd_check_role $path_end] -> $check"
    set slack [sta::time_sta_ui [sta::PathEnd_slack $path_end]]
    incr count($check)
    if {$wns($check) eq "" || $slack < $wns($check)} {
      set wns($check) $slack
    }
    if {$slack < 0} {
      set tns($check) [expr {$tns($check) + $slack}]
      incr failing($check)
    }
  }
}

# REPORT
set channel [open $report w]
puts $channel [format "%-6s %-5s %-9s %9s %9s %10s %8s %s" mode corner check paths wns tns failing result]
foreach check {setup hold recovery removal} {
  if {$count($check) == 0} {
    set result [expr {$check in $::env(EMPTY_ALLOWED) ? "PASS" : "FAIL"}]
    set worst none
  } else {
    set result [expr {$wns($check) < 0 ? "FAIL" : "PASS"}]
    set worst [format %.3f $wns($check)]
  }
  puts $channel [format "%-6s %-5s %-9s %9d %9s %10.3f %8d %s" $mode $corner $check $count($check) $worst \
    $tns($check) $failing($check) $result]
}
dict for {key number} $roles {
  puts $channel "# $mode $corner: $number paths of $key"
}
close $channel

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
