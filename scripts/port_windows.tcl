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

# The view carries the SDC's derates in its arcs, so its instance is taken
# out of the cell derates, as the chip does.
if {$model eq "view"} {
  set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
  set_timing_derate -late 1.0 -cell_delay [get_cells u_block]
}

proc ns {time} {
  return [sta::time_sta_ui $time]
}

# WINDOWS
# Input: the latest arrival at the port that still meets setup at every
# register, and the earliest that meets hold. Output: the latest and earliest
# arrival at the port from a register. Path delay ends (the resets' max
# delays) are left out.
proc input_window {port} {
  set latest ""
  set earliest ""
  foreach side {max min} {
    foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained] || [$path_end is_path_delay]} {
        continue
      }
      set start [ns [[[$path_end path] start_path] arrival]]
      if {[$path_end is_output_delay]} {
        through_path $port $path_end $side $start
        continue
      }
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

# An input that reaches an output without a register is timed as a delay
# from port to port. Its output budget counts from the mean register arrival
# in the routed block and from the ideal edge in the wrapper, so an arrival
# window would differ by that arrival.
proc through_path {port path_end side start} {
  set key "[get_full_name $port]>[get_full_name [[$path_end path] pin]]"
  set delay [expr {[ns [$path_end data_arrival_time]] - $start}]
  if {![info exists ::through($key)]} {
    set ::through($key) {"" ""}
  }
  lassign $::through($key) longest shortest
  if {$side eq "max" && ($longest eq "" || $delay > $longest)} {
    set longest $delay
  }
  if {$side eq "min" && ($shortest eq "" || $delay < $shortest)} {
    set shortest $delay
  }
  set ::through($key) [list $longest $shortest]
}

proc output_window {port} {
  set latest ""
  set earliest ""
  foreach side {max min} {
    foreach path_end [find_timing_paths -from $::register_clocks -to $port -path_delay $side -group_path_count 1000 \
                        -endpoint_path_count 1] {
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
# where no path is timed. A through path is named INPUT>OUTPUT, with its
# longest and shortest delay.
proc value {time} {
  return [expr {$time eq "" ? "-" : [format %.4f $time]}]
}

set register_clocks [all_registers -clock_pins]
if {![llength $register_clocks]} {
  error "no register clock pin in $::env(DESIGN)"
}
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
  puts $channel [join [list $port input [value $latest] [value $earliest]] \t]
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  lassign [output_window [get_ports $port]] latest earliest
  puts $channel [join [list $port output [value $latest] [value $earliest]] \t]
}
foreach key [lsort [array names through]] {
  lassign $through($key) longest shortest
  puts $channel [join [list $key through [value $longest] [value $shortest]] \t]
}
close $channel
puts "wrote $::env(OUT)"
