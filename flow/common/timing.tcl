# CONSTRAINTS
# The SDC reads ::clock_tree_built to choose ideal or propagated port
# budgets. Where it sets no derate, 5% OCV is added here, so that every
# report counts it.
proc read_block_sdc {path tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*set_timing_derate} $text]} {
    puts "timing: $path sets no derate, 5% OCV added"
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
  }
}

proc block_macros {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# SUMMARY
proc slack_summary {pins} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach pin $pins {
    set slack [sta::endpoint_slack $pin clk_sym max]
    if {$slack > 1e20} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $pins]]
}

proc summary_line {label summary} {
  lassign $summary worst total failing count
  return [format "%-34s %8.3f %10.3f %6d of %d" $label $worst $total $failing $count]
}

# Endpoints are split into the macro read (B_DOUT through the bank select
# into its capture register), the macros' own inputs and the rest of the
# logic. The read needs its macro's clock early by the worst read slack, and
# the inputs pay for that.
proc report_block_setup {path title macros} {
  set read_ends {}
  foreach macro $macros {
    set outputs [get_pins -quiet $macro/B_DOUT*]
    if {![llength $outputs]} {
      continue
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      if {[$pin is_top_level_port] || [lindex [split [get_full_name $pin] /] 0] in $macros} {
        continue
      }
      lappend read_ends [get_full_name $pin]
    }
  }
  set read_ends [lsort -unique $read_ends]
  set read_set [dict create]
  foreach name $read_ends {
    dict set read_set $name 1
  }

  set read_pins {}
  set input_pins {}
  set logic_pins {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set inst [lindex [split $name /] 0]
    if {[dict exists $read_set $name]} {
      lappend read_pins $pin
    } elseif {$inst in $macros} {
      lappend input_pins $pin
    } else {
      lappend logic_pins $pin
    }
  }
  set read [slack_summary $read_pins]
  set inputs [slack_summary $input_pins]
  set logic [slack_summary $logic_pins]
  set offset [expr {max(0.0, -[lindex $read 0])}]

  set channel [open $path w]
  puts $channel "$title"
  puts $channel [format "%-34s %8s %10s %s" "setup at slow, ns" worst total failing]
  puts $channel [summary_line "all endpoints" [slack_summary [sta::endpoints]]]
  puts $channel [summary_line "logic" $logic]
  puts $channel [summary_line "macro read (B_DOUT to capture)" $read]
  puts $channel [summary_line "macro inputs" $inputs]
  if {$offset > 0} {
    puts $channel [format "macro clock branch must lead its capture registers by %.3f ns; the macro inputs have %.3f ns to pay for it" \
      $offset [lindex $inputs 0]]
  } else {
    puts $channel [format "no macro clock offset needed: the branch may lag its capture registers by up to %.3f ns, and the macro inputs have %.3f ns to pay for a lead" \
      [lindex $read 0] [lindex $inputs 0]]
  }
  puts $channel ""
  close $channel

  if {[llength $macros]} {
    group_path -name macro_read -from [get_cells $macros] -to [get_pins $read_ends]
  }
  sta::redirect_file_append_begin $path
  report_tns
  report_wns
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -path_group clk_sym
  if {[llength $macros]} {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -path_group macro_read
  }
  sta::redirect_file_end
}

# AREA
proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

proc report_block_area {path} {
  set block [ord::get_db_block]
  set core [box_area [$block getCoreArea]]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [box_area [$row getBBox]]}]
  }
  set cell_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  set cells 0
  set spares 0
  foreach inst [$block getInsts] {
    set area [box_area [$inst getBBox]]
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set used [expr {$cell_area + $spare_area}]

  set channel [open $path w]
  puts $channel [format "core          %10.0f um2" $core]
  puts $channel [format "macros        %10.0f um2" $macro_area]
  puts $channel [format "cells         %10.0f um2, %d cells" $cell_area $cells]
  puts $channel [format "spares        %10.0f um2, %d cells with their ties" $spare_area $spares]
  puts $channel [format "rows          %10.0f um2, %.1f%% filled by cells and spares" $row_area [expr {100 * $used / $row_area}]]
  puts $channel [format "utilization   %.1f%% of the core, cells, spares and macros" [expr {100 * ($used + $macro_area) / $core}]]
  puts $channel ""
  close $channel

  sta::redirect_file_append_begin $path
  report_design_area
  report_cell_usage
  sta::redirect_file_end
}

# PARASITICS
proc clock_tree_exists {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

proc block_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc block_parasitics {rules} {
  if {[block_routed]} {
    extract_parasitics -ext_model_file $rules
  } else {
    estimate_parasitics -placement
  }
}
