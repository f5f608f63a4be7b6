# SESSION
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)

switch $level {
  ec_pair {
    set inputs [list $::env(PAIR_NETLIST) $::env(PAIR_SPEF)]
  }
  greengage_ec {
    set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PAIR_LIB)]
  }
  flat {
    set inputs [list $::env(PAIR_NETLIST) $::env(PAIR_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF)]
  }
  default {
    error "unknown level '$level'"
  }
}
foreach path [concat $::env(LIBS) $inputs $::env(SDC)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
switch $level {
  ec_pair {
    read_verilog $::env(PAIR_NETLIST)
    link_design ec_pair
    read_spef $::env(PAIR_SPEF)
  }
  greengage_ec {
    read_liberty $::env(PAIR_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design greengage_ec
    read_spef $::env(TOP_SPEF)
  }
  flat {
    read_verilog $::env(PAIR_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design greengage_ec
    read_spef $::env(TOP_SPEF)
    foreach pair {u_pair0 u_pair1 u_pair2 u_pair3} {
      read_spef -path $pair $::env(PAIR_SPEF)
    }
  }
}
report_parasitic_annotation

# CONSTRAINTS
# The SDC's port budgets count from the routed tree, so the tree is declared
# built before the SDC is read.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock [expr {$mode eq "func" ? "clk_sym" : "clk_scan"}]

# CELL GROUPS
set gate_pins [dict create]
set gates [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ *lgcp*"] {
  set name [get_full_name $cell]
  dict set gates $name [get_pins $name/GATE]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    dict set gate_pins [get_full_name $pin] 1
  }
}
set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {get_full_name $cell}]]
set pairs [lsort [lmap cell [get_cells -filter "ref_name == ec_pair"] {get_full_name $cell}]]
if {$level ne "ec_pair" && $pairs ne {u_pair0 u_pair1 u_pair2 u_pair3}} {
  error "expected u_pair0 to u_pair3 as ec_pair, found '$pairs'"
}

proc is_buffer {cell} {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  return [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
}

# Clock pins below a clock mux output, through buffers, inverters and clock
# gates. This splits the top's registers by their functional clock in shift
# too, where both muxes pass clk_scan.
proc clock_sinks {root} {
  set sinks [dict create]
  set drivers [list [get_pins $root]]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
          || [string match *lgcp* [get_property $lib_cell name]])} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        dict set sinks [get_full_name $load] 1
      }
    }
  }
  return $sinks
}

set mgmt_sinks [dict create]
if {$level ne "ec_pair"} {
  set mgmt_sinks [clock_sinks u_clock_mux_mgmt.u_mux/X]
}

proc reset_tree {pin} {
  global level mgmt_sinks
  if {$level eq "ec_pair"} {
    return partition
  }
  if {[regexp {^(u_pair[0-3])/} [get_full_name $pin] -> pair]} {
    return $pair
  }
  foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[dict exists $mgmt_sinks [get_full_name $cell_pin]]} {
      return top_clk_mgmt
    }
  }
  return top_clk_sym
}

# ENDPOINTS
# One path to each endpoint, every endpoint. Latch, output and path delay ends
# count as setup or hold by their side, ends at a clock gate as clock gating.
# The accessors are called as plain commands, because the object form is far
# slower on 40,000 paths.
set checks {setup hold recovery removal gating_setup gating_hold}
foreach check $checks {
  set slacks($check) [dict create]
  set worst_pin($check) ""
}
set trees [dict create]

proc check_name {role side pin_name} {
  global gate_pins
  if {$role in {recovery removal}} {
    return $role
  }
  if {[dict exists $gate_pins $pin_name] || [string match *gating* $role]} {
    return [expr {$side eq "max" ? "gating_setup" : "gating_hold"}]
  }
  return [expr {$side eq "max" ? "setup" : "hold"}]
}

foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1e30]
  set candidates [dict create]
  foreach path_end $ends {
    set pin [sta::PathEnd_pin $path_end]
    set pin_name [get_full_name $pin]
    set check [check_name [sta::PathEnd_check_role $path_end] $side $pin_name]
    set slack [sta::time_sta_ui [sta::PathEnd_slack $path_end]]
    if {[dict exists $slacks($check) $pin_name] && [dict get $slacks($check) $pin_name] <= $slack} {
      continue
    }
    dict set slacks($check) $pin_name $slack
    if {$worst_pin($check) eq "" || $slack < $worst($check)} {
      set worst($check) $slack
      set worst_pin($check) $pin
    }
    if {$check in {recovery removal}} {
      dict set candidates $check $pin_name [list $slack $path_end $pin]
    }
  }

  # Launch and capture of each tree's worst path, read before the next search
  # frees these path ends.
  dict for {check ends_of_check} $candidates {
    dict for {pin_name entry} $ends_of_check {
      lassign $entry slack path_end pin
      set tree [reset_tree $pin]
      dict update trees "$tree $check" record {
        if {![info exists record]} {
          set record [dict create count 0 tns 0.0 failing 0 wns "" path ""]
        }
        dict incr record count
        if {$slack < 0} {
          dict set record tns [expr {[dict get $record tns] + $slack}]
          dict incr record failing
        }
        if {[dict get $record wns] eq "" || $slack < [dict get $record wns]} {
          dict set record wns $slack
          set path [sta::PathEnd_path $path_end]
          set path_pins [sta::Path_pins $path]
          set start_pin [sta::Path_pin [sta::Path_start_path $path]]
          set start_index [lsearch -exact $path_pins $start_pin]
          set launch_pin port
          if {![sta::Pin_is_top_level_port $start_pin]} {
            set launch_pin ""
            set start_cell [get_full_name [get_cells -of_objects $start_pin]]
            foreach index [list [expr {$start_index + 1}] [expr {$start_index - 1}]] {
              set neighbour [lindex $path_pins $index]
              if {$index >= 0 && $neighbour ne "" && [get_full_name [get_cells -of_objects $neighbour]] eq $start_cell} {
                set launch_pin $neighbour
                break
              }
            }
            if {$launch_pin eq ""} {
              error "no clock pin beside the startpoint [get_full_name $start_pin]"
            }
          }
          dict set record path [list [get_full_name $start_pin] $pin_name $launch_pin \
            [sta::time_sta_ui [sta::PathEnd_target_clk_delay $path_end]] $side]
        }
      }
    }
  }
}

# Arrival at the launching register's clock pin, early for removal and late
# for recovery, as the path itself takes it.
dict for {key record} $trees {
  lassign [dict get $record path] start end launch_pin capture side
  set launch port
  if {$launch_pin ne "port"} {
    set launch [format %.3f [get_property $launch_pin arrival_${side}_rise]]
  }
  dict set trees $key insertion [list $launch [format %.3f $capture] $start $end]
}

# CONTROLLER ENABLES
set controller [dict create]
set control_regs {}
foreach cell [all_registers -cells] {
  if {[string match u_clock_ctrl.* [get_full_name $cell]]} {
    lappend control_regs $cell
  }
}
if {[dict size $gates] && [llength $control_regs]} {
  set enable_pins [dict values $gates]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -from $control_regs -to $enable_pins \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set path_end [lindex $ends 0]
      set start_pin [sta::Path_pin [sta::Path_start_path [sta::PathEnd_path $path_end]]]
      dict set controller $side [list [sta::time_sta_ui [sta::PathEnd_slack $path_end]] \
        [get_full_name $start_pin] [get_full_name [sta::PathEnd_pin $path_end]]]
    }
  }
}

# WORST PATHS
set excerpts [dict create]
foreach {name check side} {setup setup max hold hold min recovery recovery max gating gating_setup max} {
  if {$worst_pin($check) eq ""} {
    dict set excerpts $name ""
    continue
  }
  sta::redirect_string_begin
  report_checks -to $worst_pin($check) -path_delay $side -format full -digits 3
  dict set excerpts $name [sta::redirect_string_end]
}

# CLOCK INSERTION
# Derates are taken off, so that an arrival is the nominal time of the corner
# and skew is the spread of the sinks' own arrivals.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set sink_groups [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match RM_IHPSG13* $ref] || [string match *lgcp* $ref] || $ref eq "ec_pair"} {
    continue
  }
  set name [get_full_name $pin]
  if {[regexp {^(u_pair[0-3])/} $name -> pair]} {
    dict lappend sink_groups "$pair registers" $pin
  } elseif {$level eq "ec_pair"} {
    dict lappend sink_groups "partition registers" $pin
  } else {
    dict lappend sink_groups "top registers" $pin
  }
  dict lappend sink_groups "all registers" $pin
}
foreach macro $macros {
  foreach port {A_CLK B_CLK} {
    set pin [get_pins $macro/$port]
    if {[regexp {^(u_pair[0-3])/} $macro -> pair]} {
      dict lappend sink_groups "$pair macros" $pin
    }
    dict lappend sink_groups "all macros" $pin
  }
}
if {$level eq "greengage_ec"} {
  foreach pair $pairs {
    dict lappend sink_groups "$pair clock pin" [get_pins $pair/clk]
  }
}

set insertion {}
foreach group [lsort [dict keys $sink_groups]] {
  set pins [dict get $sink_groups $group]
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {[llength $times]} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend insertion [format "%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $group [llength $pins] [llength $times] \
      $low $mean $high [expr {$high - $low}]]
  } else {
    lappend insertion [format "%s\t%d\t0\tnone\tnone\tnone\tnone" $group [llength $pins]]
  }
}

# SYNCHRONIZER CHAINS
# A stage counts while its output, through buffers, feeds the data pin of
# exactly one flop and nothing else. Scan data pins are left out, because the
# chains are stitched through the synchronizers.
proc register_cell {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    set cell [lindex [get_cells -quiet [string map {[ \\[ ] \\]} $name]\$*] 0]
  }
  if {$cell eq ""} {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
      }
    }
  }
  return $cell
}

proc next_stage {cell} {
  set drivers [get_pins -of_objects $cell -filter "direction == output"]
  set loads {}
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set port [get_property $load lib_pin_name]
      if {$port eq "SCD"} {
        continue
      }
      set load_cell [get_cells -of_objects $load]
      if {[is_buffer $load_cell]} {
        lappend drivers {*}[get_pins -of_objects $load_cell -filter "direction == output"]
      } else {
        lappend loads $load
      }
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set load_cell [get_cells -of_objects $load]
  if {[get_property $load lib_pin_name] ne "D" || ![string match sg13g2_*df* [get_property $load_cell ref_name]]} {
    return ""
  }
  return $load_cell
}

set chains {}
set tables [list]
switch $level {
  ec_pair {
    lappend tables "" $::env(PAIR_CROSSINGS)
  }
  greengage_ec {
    lappend tables "" $::env(TOP_CROSSINGS)
  }
  flat {
    lappend tables "" $::env(TOP_CROSSINGS)
    foreach pair $pairs {
      lappend tables $pair/ $::env(PAIR_CROSSINGS)
    }
  }
}
foreach {prefix table} $tables {
  if {![file readable $table]} {
    lappend chains "missing\t$table"
    continue
  }
  set channel [open $table r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] row_mode from from_clock to to_clock entry
    if {![regexp {^(reset|synchroniser)/} $entry]} {
      continue
    }
    set cell [register_cell $prefix$to]
    if {$cell eq ""} {
      lappend chains "chain\t$prefix$to\t0\t-"
      continue
    }
    set stages [list [get_full_name $cell]]
    while {[llength $stages] < 16} {
      set cell [next_stage $cell]
      if {$cell eq "" || [get_full_name $cell] in $stages} {
        break
      }
      lappend stages [get_full_name $cell]
    }
    lappend chains "chain\t$prefix$to\t[llength $stages]\t[join $stages ,]"
  }
  close $channel
}

# OUTPUT
proc slack_text {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.3f $value]
}

set channel [open $output.part w]
puts $channel "== session"
puts $channel "level\t$level"
puts $channel "mode\t$mode"
puts $channel "corner\t$corner"
puts $channel "clock\t$clock"

puts $channel "== checks"
foreach check $checks {
  set count 0
  set tns 0.0
  set failing 0
  set wns ""
  dict for {pin_name slack} $slacks($check) {
    incr count
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  puts $channel [format "%s\t%d\t%s\t%.3f\t%d" $check $count [slack_text $wns] $tns $failing]
}

puts $channel "== reset_trees"
foreach key [lsort [dict keys $trees]] {
  set record [dict get $trees $key]
  lassign $key tree check
  lassign [dict get $record insertion] launch capture start end
  puts $channel [format "%s\t%s\t%d\t%.3f\t%.3f\t%d\t%s\t%s\t%s\t%s" $tree $check [dict get $record count] \
    [dict get $record wns] [dict get $record tns] [dict get $record failing] $launch $capture $start $end]
}

puts $channel "== gates"
foreach gate [lsort [dict keys $gates]] {
  set pin_name [get_full_name [dict get $gates $gate]]
  set setup [expr {[dict exists $slacks(gating_setup) $pin_name] ? [dict get $slacks(gating_setup) $pin_name] : ""}]
  set hold [expr {[dict exists $slacks(gating_hold) $pin_name] ? [dict get $slacks(gating_hold) $pin_name] : ""}]
  puts $channel "$gate\t[slack_text $setup]\t[slack_text $hold]"
}

puts $channel "== controller"
foreach side {max min} name {setup hold} {
  if {[dict exists $controller $side]} {
    lassign [dict get $controller $side] slack start end
    puts $channel [format "%s\t%.3f\t%s\t%s" $name $slack $start $end]
  } elseif {[dict size $gates]} {
    puts $channel "$name\tnone\t-\t-"
  }
}

puts $channel "== insertion"
foreach line $insertion {
  puts $channel $line
}

puts $channel "== chains"
foreach line $chains {
  puts $channel $line
}

foreach name {setup hold recovery gating} {
  puts $channel "== path $name"
  set text [string trim [dict get $excerpts $name]]
  puts $channel [expr {$text eq "" ? "no path" : $text}]
}
puts $channel "== end"
close $channel
file rename -force $output.part $output
