# SESSION
set model $::env(MODEL)
foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(SDC) $::env(SPEF)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {$model eq "routed"} {
  read_spef $::env(SPEF)
}

# CONSTRAINTS
# The routed block counts its budgets from the mean arrival at its registers.
# The wrapper has no registers, so its budgets count from the ideal edge.
# A window is taken relative to the clock edge at the block's clock port, so
# where the budget puts the arrival drops out.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built [expr {$model eq "routed"}]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc ns {time} {
  return [sta::time_sta_ui $time]
}

# WINDOWS
# Input: the latest arrival at the port that still meets setup at every end,
# and the earliest that meets hold. Output: the latest and earliest arrival at
# the port. Path delay ends (the resets' max delays) are left out.
proc input_window {port} {
  set latest ""
  set earliest ""
  foreach side {max min} {
    foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained] || [$path_end is_path_delay]} {
        continue
      }
      set start [ns [[[$path_end path] start_path] arrival]]
      set slack [ns [$path_end slack]]
      if {$side eq "max"} {
        set edge [expr {$start + $slack}]
        if {$latest eq "" || $edge < $latest} {
          set latest $edge
        }
      } else {
        set edge [expr {$start - $slack}]
        if {$earliest eq "" || $edge > $earliest} {
          set earliest $edge
        }
      }
    }
  }
  return [list $latest $earliest]
}

proc output_window {port} {
  set latest ""
  set earliest ""
  foreach side {max min} {
    foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained] || [$path_end is_path_delay]} {
        continue
      }
      set arrival [ns [$path_end data_arrival_time]]
      if {$side eq "max" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
      if {$side eq "min" && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
  }
  return [list $latest $earliest]
}

# REPORT
# One line a port: name, direction, late and early edge in ns, or a dash
# where no path is timed.
set channel [open $::env(OUT) w]
puts $channel "# port\tdirection\tlate\tearly"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  lassign [input_window [get_ports $port]] latest earliest
  puts $channel [join [list $port input [expr {$latest eq "" ? "-" : [format %.4f $latest]}] \
    [expr {$earliest eq "" ? "-" : [format %.4f $earliest]}]] \t]
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  lassign [output_window [get_ports $port]] latest earliest
  puts $channel [join [list $port output [expr {$latest eq "" ? "-" : [format %.4f $latest]}] \
    [expr {$earliest eq "" ? "-" : [format %.4f $earliest]}]] \t]
}
close $channel
puts "wrote $::env(OUT)"
