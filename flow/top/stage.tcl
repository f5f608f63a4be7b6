# SESSION
# Setup is read at slow and hold at fast. Each corner takes the partition's
# view of its own corner, since a view carries that corner's clock-to-output.
proc read_top_corners {} {
  define_corners slow fast
  read_liberty -corner slow $::env(CELL_LIB)
  read_liberty -corner slow $::env(PAIR_LIB)
  read_liberty -corner fast $::env(CELL_LIB_FAST)
  read_liberty -corner fast $::env(PAIR_LIB_FAST)
}

proc open_stage {database tree_built} {
  read_top_corners
  read_db $database
  set ::clock_tree_built $tree_built
  set_mode func
  read_sdc $::env(TOP_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(RC_TCL)
  set_thread_count $::env(THREADS)
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]
  set ::dbu [$::block getDbUnitsPerMicron]
}

proc open_summary {path} {
  set ::summary [open $path w]
  set ::step_start [clock seconds]
  set ::stage_start [clock seconds]
}

proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc step_done {name} {
  note "$name: [expr {[clock seconds] - $::step_start}] s"
  set ::step_start [clock seconds]
}

proc close_summary {} {
  note "runtime: [expr {[clock seconds] - $::stage_start}] s"
  close $::summary
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PARTITION VIEW
# The view's min and max_clock_tree_path give the partition's own insertion,
# as tables over the slew at its clock pin. A view without them (or with
# zeros, from ideal clocks) still holds the insertion in its clock-to-output
# arcs: the smaller of pair_alive's and pair_ready's into 23.4 fF, less a scan
# flop's clock-to-Q into the same load, stands in.
proc liberty_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc table_row {group} {
  if {[regexp {values\s*\(\s*"([^"]+)"} $group -> row]} {
    return [split [string map {" " ""} $row] ,]
  }
  return {}
}

# The group that starts at index start, through its closing brace.
proc braced_group {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  return [string range $text $start $index]
}

proc pin_group {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin ($pin)" $text]
  }
  if {$start < 0} {
    return ""
  }
  return [braced_group $text $start]
}

proc timing_groups {pin_text} {
  set groups {}
  set at 0
  while {[set start [string first "timing()" $pin_text $at]] >= 0} {
    set group [braced_group $pin_text $start]
    lappend groups $group
    set at [expr {$start + [string length $group]}]
  }
  return $groups
}

# Clock-to-Q of the scan flop into 23.4 fF, the load of the view's second column.
proc flop_clock_to_q {cell_lib} {
  set text [liberty_text $cell_lib]
  set start [string first "cell (sg13g2_sdfrbpq_1)" $text]
  set start [string first "pin (Q)" $text $start]
  set start [string first "cell_rise" $text $start]
  return [lindex [table_row [string range $text $start end]] 1]
}

proc interpolate {index values x} {
  if {[llength $values] == 1 || $x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$x <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

proc pair_lib {scene} {
  return [expr {$scene eq "slow" ? $::env(PAIR_LIB) : $::env(PAIR_LIB_FAST)}]
}

proc cell_lib {scene} {
  return [expr {$scene eq "slow" ? $::env(CELL_LIB) : $::env(CELL_LIB_FAST)}]
}

proc pair_pin_load {scene} {
  regexp {\n\s*capacitance\s*:\s*([0-9.eE+-]+)} [pin_group [liberty_text [pair_lib $scene]] clk] -> load
  return $load
}

# Returns the insertion's min and max in ns for a rising slew at the clock
# pin, and where they were read.
proc pair_insertion {scene slew} {
  set text [liberty_text [pair_lib $scene]]
  set found {}
  foreach group [timing_groups [pin_group $text clk]] {
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {[string match "*timing_type : $kind*" $group]} {
        set index 0
        if {[regexp {cell_rise\s*\(\s*(\w+)\s*\)} $group -> template] && $template ne "scalar"} {
          set start [string first "lu_table_template($template)" $text]
          regexp -start $start {index_1\s*\(\s*"([^"]+)"} $text -> index
          set index [split [string map {" " ""} $index] ,]
        }
        dict set found $kind [interpolate $index [table_row [string range $group [string first cell_rise $group] end]] $slew]
      }
    }
  }
  if {[dict size $found] == 2 && [dict get $found max_clock_tree_path] > 0} {
    return [list [dict get $found min_clock_tree_path] [dict get $found max_clock_tree_path] clock_tree_path]
  }

  set outputs {}
  foreach name {pair_alive pair_ready} {
    foreach timing [timing_groups [pin_group $text $name]] {
      if {[string match *rising_edge* $timing]} {
        lappend outputs [lindex [table_row [string range $timing [string first cell_rise $timing] end]] 1]
      }
    }
  }
  set insertion [expr {max(0.0, [tcl::mathfunc::min {*}$outputs] - [flop_clock_to_q [cell_lib $scene]])}]
  return [list $insertion $insertion clock_to_output]
}

# report_slews gives min:max over the corners, which are fast and slow.
proc rise_slew {pin scene} {
  with_output_to_variable text [list report_slews [get_pins $pin]]
  regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high
  return [expr {$scene eq "slow" ? $high : $low}]
}

# CLOCK NETWORK
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# The first cell above a clock pin that is not a buffer: a gate, the mux,
# or the port itself.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Sinks behind a clock net through buffers. Clock gates count as sinks, and
# with through_gates their own sinks are taken as well.
proc clock_sinks {net {through_gates 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $inst]} {
      set found [concat $found [clock_sinks [[$inst getFirstOutput] getNet] $through_gates]]
    } elseif {[string match *lgcp* [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend found $iterm
      set gated [[$inst findITerm GCLK] getNet]
      if {$through_gates && $gated ne "NULL"} {
        set found [concat $found [clock_sinks $gated $through_gates]]
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend found $iterm
    }
  }
  return $found
}

proc register_sinks {net {through_gates 0}} {
  set found {}
  foreach iterm [clock_sinks $net $through_gates] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean of early and late rising arrival at a pin, ns.
proc rise_arrival {pin scene {clocks {clk_sym clk_mgmt}}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 [get_pins $pin]]
  foreach clock $clocks {
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrivals {iterms scene} {
  set times {}
  foreach iterm $iterms {
    set time [rise_arrival [pin_name $iterm] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# ROUTED PARASITICS
# The kit's rules hold one model. The slow and fast files scale its
# capacitance by 1.12 and 0.88 in their C_UNIT line, the spread of the kit's
# max and min RC against nominal.
proc read_routed_parasitics {{stem ""}} {
  set keep [expr {$stem ne ""}]
  if {!$keep} {
    set stem [file join $::env(TOP_DIR) routed]
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${stem}_nominal.spef
  set channel [open ${stem}_nominal.spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
  }
  # A scene takes the file of the corner that ends its name (capture_fast: fast).
  foreach scene [sta::scenes] {
    set name [$scene name]
    read_spef -corner $name ${stem}_[lindex [split $name _] end].spef
  }
  # The rules are nominal, so the unscaled file is the typical corner.
  if {$keep} {
    file rename -force ${stem}_nominal.spef ${stem}_typ.spef
  } else {
    file delete ${stem}_nominal.spef ${stem}_slow.spef ${stem}_fast.spef
  }
}

# BALANCING
# ::balance maps each group of sinks (free, datapath, top, mgmt) to its
# register clock pins, and pairs to the partitions' clock pins. The
# partitions' registers come later by ::pair_insertion, the middle of the
# view's min and max tree paths, so that the top's registers fall inside the
# partitions' own spread. Times are taken at slow and fast, and a branch is
# balanced on the mean of its two gaps: delay cells and long buffered wires
# do not scale alike between the corners.
set balance_stage placement

proc group_times {group} {
  set times {}
  foreach scene {slow fast} {
    set time [mean [arrivals [dict get $::balance $group] $scene]]
    if {$group eq "pairs"} {
      set time [expr {$time + [dict get $::pair_insertion $scene]}]
    }
    dict set times $scene $time
  }
  return $times
}

proc mean_gap {later earlier} {
  return [mean [lmap scene {slow fast} {expr {[dict get $later $scene] - [dict get $earlier $scene]}}]]
}

# The smaller gap of the two corners, so that a delay cell chosen by it
# overshoots neither corner by more than the cell's own margin.
proc least_gap {later earlier} {
  return [tcl::mathfunc::min {*}[lmap scene {slow fast} {expr {[dict get $later $scene] - [dict get $earlier $scene]}}]]
}

proc times_text {times} {
  return [format "%.3f slow, %.3f fast" [dict get $times slow] [dict get $times fast]]
}

proc pair_insertion_here {} {
  set ::pair_insertion {}
  foreach scene {slow fast} {
    set slews [lmap p {0 1 2 3} {rise_slew u_pair$p/clk $scene}]
    lassign [pair_insertion $scene [mean $slews]] low high
    dict set ::pair_insertion $scene [expr {($low + $high) / 2}]
    note [format "partition insertion at %s for a slew of %.3f ns: %.3f to %.3f ns" $scene [mean $slews] $low $high]
  }
}

# An early branch gets delay cells in front of its root. Each step takes the
# largest cell whose delay, as measured at its last use, fits the gap with
# 40 ps to spare, and puts one in front of each list of load pins in pins.
# The first values are rough means of slow and fast. On global and detailed
# routes each step is routed incrementally, and on detailed routes extracted.
set delay_cells {}
set cell_delay [dict create sg13g2_dlygate4sd3_1 0.45 sg13g2_buf_1 0.1 sg13g2_buf_2 0.07]

proc delay_before {pins targets group prefix {measure mean_gap} {tolerance 0.04}} {
  set count 0
  set times [group_times $group]
  while {$count < 80} {
    set gap [$measure $targets $times]
    set cell ""
    dict for {candidate delay} $::cell_delay {
      if {$delay <= $gap + $tolerance} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    if {$::balance_stage ne "placement"} {
      global_route -start_incremental
    }
    foreach loads $pins {
      set iterm [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]
      lassign [centre [$iterm getInst]] x y
      set held [$iterm getInst]
      set locked [$held isDoNotTouch]
      $held setDoNotTouch 0
      set cell_inst [insert_buffer -load_pins $loads -buffer_cell $cell \
        -location [list [microns $x] [microns $y]] -buffer_name ${prefix}_delay -net_name ${prefix}_delay]
      $held setDoNotTouch $locked
      $cell_inst setDoNotTouch 1
      lappend ::delay_cells $cell_inst
    }
    switch $::balance_stage {
      placement {
        estimate_parasitics -placement
      }
      global_route {
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
      }
      detailed_route {
        detailed_placement
        global_route -end_incremental
        route_again
        read_routed_parasitics
      }
    }
    set previous $times
    set times [group_times $group]
    dict set ::cell_delay $cell [expr {max(0.02, [mean_gap $times $previous])}]
    incr count
  }
  return $count
}

# The branch buffer that insert_buffer named from a stem.
proc branch_buffer {stem} {
  foreach inst [$::block getInsts] {
    if {[regexp "^${stem}\[0-9\]+\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no branch buffer $stem"
}

# Evens out the top's registers against the partitions' on the early side.
# A delay cell goes in only where it fits the smaller gap of the two corners:
# chosen by the mean, a buf_2 for gaps of 0.082 ns at slow and 0.011 ns at
# fast added 0.142 ns at slow to every top register, and with it to the
# block's clock arrival at its port registers, which chip integration
# balances to.
proc balance_top_and_pairs {} {
  set top [group_times top]
  set pairs [group_times pairs]
  note "top [times_text $top], partitions [times_text $pairs] ns"
  # The top's registers are the block's port registers, whose arrival chip
  # integration holds at release 1.2's, so they are delayed towards the
  # partitions only by cells that fit the gap, without the usual tolerance.
  if {[mean_gap $pairs $top] > 0} {
    return [delay_before [list [list [pin_name [[branch_buffer clk_sym_top] findITerm A]]]] $pairs top clk_sym least_gap 0.0]
  }
  set side_pins {}
  foreach side {west east} {
    lappend side_pins [list [pin_name [[branch_buffer clk_sym_$side] findITerm A]]]
  }
  return [delay_before $side_pins $top pairs clk_sym least_gap]
}

proc loads_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [pin_name $iterm]
    }
  }
  return $pins
}

# In shift both muxes pass clk_scan, which reaches u_clock_mux_sym at the
# west edge later than u_clock_mux_mgmt beside its port. The clk_mgmt tree
# is delayed behind its mux until its registers meet the top's clk_sym
# registers in shift; clk_mgmt's own insertion has no limit. A lead keeps it
# that much early, where a later step can still add to it. A clock on
# clk_scan is made for the measure alone and removed.
proc balance_shift {{lead 0.0}} {
  set mgmt_net [[[$::block findInst u_clock_mux_mgmt.u_mux] findITerm X] getNet]
  dict set ::balance mgmt [register_sinks $mgmt_net]
  set top [group_times top]
  create_clock -name scan_probe -period 20.0 [get_ports clk_scan]
  set_propagated_clock [get_clocks scan_probe]
  set targets {}
  foreach scene {slow fast} {
    set offset [expr {[rise_arrival u_clock_mux_sym.u_mux/A1 $scene scan_probe] \
      - [rise_arrival u_clock_mux_mgmt.u_mux/A1 $scene scan_probe]}]
    set sym_branch [expr {[dict get $top $scene] - [rise_arrival u_clock_mux_sym.u_mux/X $scene]}]
    dict set targets $scene [expr {[rise_arrival u_clock_mux_mgmt.u_mux/X $scene] + $sym_branch + $offset - $lead}]
    if {$scene eq "slow"} {
      note [format "shift: clk_scan reaches the clk_sym mux %.3f ns after the clk_mgmt mux at slow" $offset]
    }
  }
  delete_clock [get_clocks scan_probe]
  note "shift: clk_mgmt registers at [times_text [group_times mgmt]], target [times_text $targets] ns"
  # One delay cell drives at most eight of the tree's loads, the kit's fanout limit.
  set loads [loads_of $mgmt_net]
  set groups {}
  for {set index 0} {$index < [llength $loads]} {incr index 8} {
    lappend groups [lrange $loads $index [expr {$index + 7}]]
  }
  return [delay_before $groups $targets mgmt clk_mgmt]
}

# CAPTURE MODE
# Capture is timed in a mode of its own beside the session's, on a slow and
# a fast scene, so that every later repair holds it too. There the former
# clk_mgmt and clk_sym registers share clk_scan, and the crossings' hold is
# checked.
proc read_capture_mode {} {
  set_mode capture
  define_scene capture_slow -mode capture -liberty [list $::env(CELL_LIB) $::env(PAIR_LIB)]
  define_scene capture_fast -mode capture -liberty [list $::env(CELL_LIB_FAST) $::env(PAIR_LIB_FAST)]
  read_sdc $::env(TOP_CAPTURE_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
}

# CLOCK REPORT
# Arrivals at every sink of clk_sym at each corner. A partition's registers
# lie between its pin's arrival plus the view's min and max tree paths.
proc clock_groups {} {
  set groups {}
  foreach iterm [register_sinks [[[$::block findInst u_clock_mux_sym.u_mux] findITerm X] getNet] 1] {
    set root [clock_root $iterm]
    dict lappend groups [expr {$root eq "u_gate_datapath.u_gate" ? "datapath" : "free"}] $iterm
  }
  return $groups
}

# Returns {scene {insertion skew}} and writes the table.
proc report_clock_balance {path} {
  set groups [clock_groups]
  set channel [open $path w]
  puts $channel [format "%-6s %-22s %6s %8s %8s %8s" corner group sinks earliest mean latest]
  set result {}
  foreach scene {slow fast} {
    set all {}
    foreach group {free datapath} {
      set times [arrivals [dict get $groups $group] $scene]
      set all [concat $all $times]
      puts $channel [format "%-6s %-22s %6d %8.3f %8.3f %8.3f" $scene "top $group" [llength $times] \
        [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    }
    foreach p {0 1 2 3} {
      set pin [rise_arrival u_pair$p/clk $scene]
      lassign [pair_insertion $scene [rise_slew u_pair$p/clk $scene]] tree_min tree_max
      puts $channel [format "%-6s %-22s %6s %8.3f %8.3f %8.3f" $scene "u_pair$p pin" 1 $pin $pin $pin]
      set early [expr {$pin + $tree_min}]
      set late [expr {$pin + $tree_max}]
      puts $channel [format "%-6s %-22s %6s %8.3f %8.3f %8.3f" $scene "u_pair$p registers" - $early \
        [expr {($early + $late) / 2}] $late]
      lappend all $early $late
    }
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    puts $channel [format "%-6s insertion %.3f ns, skew %.3f ns over all registers" $scene $insertion $skew]
    dict set result $scene [list $insertion $skew]
  }
  close $channel
  return $result
}

# Worst setup and hold slack and setup TNS of one corner, ns.
proc scene_slack {scene} {
  set result {}
  foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end -group_path_count 100000]
    set worst 1e30
    set total 0.0
    foreach line [split $text \n] {
      if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
    }
    lappend result $worst $total
  }
  return $result
}

proc note_slack {stage {scenes {slow fast}}} {
  foreach scene $scenes {
    lassign [scene_slack $scene] setup total hold hold_total
    note [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $scene $setup $total $hold $hold_total]
  }
}
