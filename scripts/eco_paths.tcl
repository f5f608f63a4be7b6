# SESSION
# The top alone, partitions by their views, one mode and corner.
set mode $::env(MODE)
set corner $::env(CORNER)
foreach path [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design greengage_ec
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# ENDPOINTS
# Every register pin behind a net that the ECO made, through gates, and the flag's own
# scan and reset pins, whose drivers were there before.
set flag $::env(FLAG)
if {[llength [get_nets -quiet eco_*]] == 0} {
  error "no net eco_* in $::env(TOP_NETLIST)"
}
set ends [list $flag/SCD $flag/RESET_B]
set nets [get_nets eco_*]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[get_full_name $net] in $seen} {
    continue
  }
  lappend seen [get_full_name $net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      if {[get_full_name $pin] ni $ends && ![string match */CLK [get_full_name $pin]]} {
        lappend ends [get_full_name $pin]
      }
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend nets {*}[get_nets -quiet -of_objects $output]
    }
  }
}

# SLACK
# One line an endpoint and check, the worst path to it. An endpoint with no
# path in a mode where it must have one is written as such.
set channel [open $::env(REPORT) w]
foreach name [lsort $ends] {
  foreach side {max min} {
    set path_ends [find_timing_paths -to [get_pins $name] -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
    if {[llength $path_ends] == 0} {
      puts $channel [format "%s %s %s %s none" $mode $corner $name $side]
      continue
    }
    set path_end [lindex $path_ends 0]
    set role [sta::PathEnd_check_role $path_end]
    if {$role ni {recovery removal}} {
      set role [expr {$side eq "max" ? "setup" : "hold"}]
    }
    set slack [sta::time_sta_ui [sta::PathEnd_slack $path_end]]
    puts $channel [format "%s %s %s %s %.3f" $mode $corner $name $role $slack]
  }
}
close $channel
