# MODES
# The three modes are timed together behind the tree: func on the slow and
# fast scenes that read_kit_libs made, shift and capture on two scenes each
# of their own. The SDC asks for the mean register arrival, so the scenes of
# a mode must stand before its SDC is read.
proc read_block_modes {func_sdc shift_sdc capture_sdc} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]

  foreach {mode sdc} [list shift $shift_sdc capture $capture_sdc] {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::env(KIT_LIBS_[string toupper $corner])
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc block_scenes {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# SLACK TABLE
# The worst recovery or removal slack of a scene, or "-" where it has none.
proc check_slack {scene kind} {
  sta::with_output_to_variable text {report_check_types -$kind -scenes $scene}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+([-0-9.]+)\s*$} $line -> slack]} {
      return $slack
    }
  }
  return "-"
}

proc report_scene_slacks {path title} {
  set channel [open $path w]
  puts $channel $title
  puts $channel [format "%-12s %9s %9s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns recovery removal]
  foreach scene [block_scenes] {
    set row [list $scene]
    foreach side {max min} {
      lappend row [sta::worst_slack -$side -scene $scene] [sta::total_negative_slack -$side -scene $scene]
    }
    lappend row [check_slack $scene recovery] [check_slack $scene removal]
    puts $channel [format "%-12s %9.3f %9.3f %9.3f %9.3f %9s %9s" {*}$row]
  }
  puts $channel [format "failing endpoints: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts $channel ""
  close $channel

  sta::redirect_file_append_begin $path
  foreach scene [block_scenes] {
    report_checks -path_delay max -scenes $scene -group_path_count 2 -format full_clock_expanded
    report_checks -path_delay min -scenes $scene -group_path_count 2 -format full_clock_expanded
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}
