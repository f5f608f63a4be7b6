# RESET TREES
# Buffers are named reset_<tree>_level<k>_<index>, level 1 nearest the root.
set reset_tree_fanout 8

# The root is the scan-bypass mux behind the synchronizer's last stage.
proc reset_tree_root {stage} {
  set block [ord::get_db_block]
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match $stage [$inst getName]]} {
      lappend flop $inst
    }
  }
  if {[llength $flop] != 1} {
    error "reset tree: [llength $flop] instances match $stage"
  }
  set roots {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      lappend roots [[$inst findITerm X] getNet]
    }
  }
  if {[llength $roots] != 1} {
    error "reset tree: no single bypass mux behind $stage"
  }
  return [lindex $roots 0]
}

proc reset_tree_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks behind a net through plain buffers, and those buffers.
proc reset_tree_loads {net} {
  set sinks {}
  set buffers {}
  foreach port [$net getBTerms] {
    error "reset tree: [$net getName] reaches port [$port getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lassign [reset_tree_loads [[$inst getFirstOutput] getNet]] below_sinks below_buffers
      set sinks [concat $sinks $below_sinks]
      set buffers [concat $buffers [list $inst] $below_buffers]
    } elseif {[string match sg13g2_inv_* $master]} {
      error "reset tree: inverter [$inst getName] on [$net getName]"
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

# CLUSTERS
# Splits located items {object x y} into count groups of near equal size by
# recursive bisection across the longer side of their box. These seed the
# clusters below.
proc reset_tree_split {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set low [expr {$count / 2}]
  set cut [expr {round([llength $items] * double($low) / $count)}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [reset_tree_split [lrange $sorted $cut end] [expr {$count - $low}]]]
}

proc reset_tree_centroid {items} {
  set count [llength $items]
  set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count))}]
  return [list $x $y]
}

# k-means with at most capacity items a cluster: each round hands items to
# the nearest centre that still has room, nearest pairs first. Equal counts
# alone would make clusters straddle the empty stretches between the top's
# groups of registers.
proc reset_tree_cluster {items count capacity} {
  set centres [lmap group [reset_tree_split $items $count] {reset_tree_centroid $group}]
  for {set round 0} {$round < 12} {incr round} {
    set pairs {}
    set index 0
    foreach item $items {
      set cluster 0
      foreach centre $centres {
        lassign $centre x y
        lappend pairs [list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] $index $cluster]
        incr cluster
      }
      incr index
    }
    set room [lrepeat [llength $centres] $capacity]
    set taken [lrepeat [llength $items] 0]
    set groups [lrepeat [llength $centres] {}]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance index cluster
      if {[lindex $taken $index] || [lindex $room $cluster] == 0} {
        continue
      }
      lset taken $index 1
      lset room $cluster [expr {[lindex $room $cluster] - 1}]
      set group [lindex $groups $cluster]
      lappend group [lindex $items $index]
      lset groups $cluster $group
    }
    set groups [lsearch -all -inline -not -exact $groups {}]
    set moved [lmap group $groups {reset_tree_centroid $group}]
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $groups
}

# NODES
# One buffer of a level with its subtree. A level of fanout 1 is a repeater,
# placed later on the line from its driver to its load; any other buffer
# stands at the centroid of what it drives.
proc reset_tree_node {tree level specs sinks input} {
  set block [ord::get_db_block]
  lassign [lindex $specs 0] cell fanout
  set name reset_${tree}_level${level}_[incr ::reset_tree_count($tree,$level)]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lappend ::reset_tree_cells $name
  lappend ::reset_tree_nets ${name}_out

  set below 1
  foreach spec [lrange $specs 1 end] {
    set below [expr {$below * [lindex $spec 1]}]
  }
  if {[llength $specs] == 1} {
    foreach sink $sinks {
      [lindex $sink 0] connect $output
    }
    set children $sinks
  } elseif {$fanout == 1} {
    dict set ::reset_tree_repeaters $name 1
    set child [reset_tree_node $tree [expr {$level + 1}] [lrange $specs 1 end] $sinks $output]
    set children [list [list $child {*}[reset_tree_centre $child]]]
  } else {
    # One cluster more than the fewest that hold the sinks, so that the
    # clusters have room to follow the placement.
    set fewest [expr {([llength $sinks] + $below - 1) / $below}]
    if {$fewest > $fanout} {
      error "reset tree: $name needs $fewest branches, its level allows $fanout"
    }
    set children {}
    foreach group [reset_tree_cluster $sinks [expr {min($fanout, $fewest + 1, [llength $sinks])}] $below] {
      set child [reset_tree_node $tree [expr {$level + 1}] [lrange $specs 1 end] $group $output]
      lappend children [list $child {*}[reset_tree_centre $child]]
    }
  }
  lassign [reset_tree_centroid $children] x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Repeaters between a driver at from and the next branching buffer are spread
# evenly along the way, so that no wire of the tree is long. Below the root
# the first one stands beside it: the mux drove 260 um to a first repeater
# with an edge that the repair warned a switching neighbour could flip
# (0.64 of the supply).
proc reset_tree_place_repeaters {tree net from {beside 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match reset_${tree}_level* [$inst getName]]} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $::reset_tree_repeaters [$inst getName]]} {
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set inst [$load getInst]
        }
      }
      lappend chain $inst
    }
    lassign $from from_x from_y
    lassign [reset_tree_centre $inst] to_x to_y
    set steps [expr {[llength $chain] - $beside}]
    for {set step 1} {$step < [llength $chain]} {incr step} {
      set repeater [lindex $chain [expr {$step - 1}]]
      set master [$repeater getMaster]
      set x [expr {$from_x + ($to_x - $from_x) * ($step - $beside) / $steps}]
      set y [expr {$from_y + ($to_y - $from_y) * ($step - $beside) / $steps}]
      $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    reset_tree_place_repeaters $tree [[$inst getFirstOutput] getNet] [list $to_x $to_y]
  }
}

# BUILD
# specs holds {cell fanout} for each level from the root down. Level 1 is one
# buffer, and the fanouts must hold every sink.
proc reset_tree_build {args} {
  foreach {tree stage specs} $args {
    reset_tree_build_one $tree $stage $specs
  }
}

proc reset_tree_build_one {tree stage specs} {
  set root [reset_tree_root $stage]
  lassign [reset_tree_loads $root] sinks buffers
  set count [llength $sinks]
  set capacity 1
  foreach spec $specs {
    lassign $spec cell fanout
    if {$fanout > $::reset_tree_fanout} {
      error "reset tree: fanout $fanout of $tree is over the kit's limit"
    }
    set capacity [expr {$capacity * $fanout}]
  }
  if {$count > $capacity} {
    error "reset tree: $count sinks of $tree, its levels hold $capacity"
  }

  set located {}
  foreach iterm $sinks {
    lappend located [list $iterm {*}[reset_tree_centre [$iterm getInst]]]
    $iterm disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }

  array unset ::reset_tree_count $tree,*
  set ::reset_tree_cells {}
  set ::reset_tree_nets [list [$root getName]]
  set ::reset_tree_repeaters [dict create]
  reset_tree_node $tree 1 $specs $located $root
  reset_tree_place_repeaters $tree $root [reset_tree_centre [[$root getFirstOutput] getInst]] 1

  # The repairs would chain buffers through the tree again, as they did
  # before it existed.
  set_dont_touch [get_cells $::reset_tree_cells]
  set_dont_touch [get_nets $::reset_tree_nets]

  set per_level [lmap level [lsort -integer [lmap key [array names ::reset_tree_count $tree,*] {lindex [split $key ,] 1}]] \
    {set ::reset_tree_count($tree,$level)}]
  puts "reset tree $tree: $count sinks on [$root getName], [llength $buffers] buffers removed,\
 [llength $specs] levels of [join [lmap spec $specs {join $spec " x"}] {, }], [join $per_level { + }] buffers"
}

# CHECK
# Walks a tree from its root. Every sink must sit behind exactly the tree's
# levels, every buffer on the way must be the tree's own and kept from the
# repairs, and no driver may exceed the fanout limit.
proc reset_tree_walk {tree net depth} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp "^reset_${tree}_level(\[0-9\]+)_\[0-9\]+\$" $name -> level]} {
      if {$level != $depth + 1} {
        lappend ::reset_tree_faults "$name at depth [expr {$depth + 1}]"
      }
      if {![$inst isDoNotTouch] || ![[[$inst getFirstOutput] getNet] isDoNotTouch]} {
        lappend ::reset_tree_faults "$name is not kept from the repairs"
      }
      dict lappend ::reset_tree_buffers [expr {$depth + 1}] $inst
      reset_tree_walk $tree [[$inst getFirstOutput] getNet] [expr {$depth + 1}]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      lappend ::reset_tree_faults "foreign repeater $name on [$net getName]"
      reset_tree_walk $tree [[$inst getFirstOutput] getNet] [expr {$depth + 1}]
    } else {
      lappend ::reset_tree_sinks [list $iterm $depth]
    }
  }
  if {$loads > $::reset_tree_fanout} {
    lappend ::reset_tree_faults "[$net getName] drives $loads loads"
  }
}

# Returns {root sinks buffers_by_level faults} of one tree.
proc reset_tree_check {tree} {
  set top [[ord::get_db_block] findInst reset_${tree}_level1_1]
  if {$top eq "NULL"} {
    return [list NULL {} {} [list "no tree $tree"]]
  }
  set root [[$top findITerm A] getNet]
  set ::reset_tree_faults {}
  set ::reset_tree_sinks {}
  set ::reset_tree_buffers [dict create]
  reset_tree_walk $tree $root 0
  if {[llength [$root getITerms]] != 2} {
    lappend ::reset_tree_faults "root [$root getName] has loads besides the tree"
  }
  set levels [dict size $::reset_tree_buffers]
  set sinks {}
  foreach sink $::reset_tree_sinks {
    lassign $sink iterm depth
    if {$depth != $levels} {
      lappend ::reset_tree_faults "[[$iterm getInst] getName] behind $depth of $levels levels"
    }
    lappend sinks $iterm
  }
  return [list $root $sinks $::reset_tree_buffers $::reset_tree_faults]
}

# REPORT
proc reset_tree_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising arrival midway between early and late, ns.
proc reset_tree_arrival {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 5 [get_pins $pin]}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# The worst slack of the tree's sinks in a scene, and the check that sets it.
proc reset_tree_slack {pins scene side {where -to}} {
  sta::with_output_to_variable text {report_checks -path_delay $side -scenes $scene $where $pins \
    -group_path_count 1 -format end}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "-" : $worst}]
}

# Writes one table per tree for every scene of the session, then the worst
# paths. A broken tree fails the stage once the report is written.
proc reset_tree_report {path trees} {
  set scenes [sta::scenes]
  set corner_scene [dict create]
  foreach scene $scenes {
    set corner [lindex [split [$scene name] _] end]
    if {![dict exists $corner_scene $corner]} {
      dict set corner_scene $corner [$scene name]
    }
  }

  set channel [open $path w]
  set faults {}
  set worst_paths {}
  foreach tree $trees {
    lassign [reset_tree_check $tree] root sinks buffers tree_faults
    set faults [concat $faults $tree_faults]
    if {$root eq "NULL"} {
      puts $channel "reset tree $tree: missing\n"
      continue
    }
    set driver [reset_tree_pin [$root getFirstOutput]]
    set sink_pins [lmap iterm $sinks {reset_tree_pin $iterm}]
    set async [expr {[llength [lsearch -all -not -exact [lmap iterm $sinks {[$iterm getMTerm] getName}] RESET_B]] == 0}]
    set count [tcl::mathop::+ {*}[lmap {level insts} $buffers {llength $insts}]]
    puts $channel "reset tree $tree: root [$root getName] from $driver, [llength $sinks] sinks behind\
 [dict size $buffers] levels of $count buffers, [llength $tree_faults] faults"
    puts $channel [format "%-6s %-16s %8s %8s" level cell buffers fanout]
    dict for {level insts} $buffers {
      set cells [lsort -unique [lmap inst $insts {[$inst getMaster] getName}]]
      set fanouts [lmap inst $insts {expr {[llength [[[$inst getFirstOutput] getNet] getITerms]] - 1}}]
      puts $channel [format "%-6s %-16s %8d %8s" $level [join $cells ,] [llength $insts] \
        "[tcl::mathfunc::min {*}$fanouts] to [tcl::mathfunc::max {*}$fanouts]"]
    }

    # Slews over the tree's input pins, from report_slews' fast:slow pairs.
    set tree_pins $sink_pins
    dict for {level insts} $buffers {
      foreach inst $insts {
        lappend tree_pins [reset_tree_pin [$inst findITerm A]]
      }
    }
    set slew [dict create fast 0.0 slow 0.0]
    foreach pin $tree_pins {
      sta::with_output_to_variable text {report_slews -digits 3 [get_pins $pin]}
      foreach {-> low high} [regexp -all -inline {[\^v] ([0-9.]+):([0-9.]+)} $text] {
        dict set slew fast [expr {max([dict get $slew fast], $low)}]
        dict set slew slow [expr {max([dict get $slew slow], $high)}]
      }
    }

    puts $channel [format "%-8s %-10s %10s %10s %10s" corner scene "worst slew" "insert min" "insert max"]
    dict for {corner scene} $corner_scene {
      set start [reset_tree_arrival $driver $scene]
      set delays {}
      foreach pin $sink_pins {
        set arrival [reset_tree_arrival $pin $scene]
        if {$arrival ne "" && $start ne ""} {
          lappend delays [expr {$arrival - $start}]
        }
      }
      set worst_slew -
      if {[dict exists $slew $corner]} {
        set worst_slew [format %.3f [dict get $slew $corner]]
      }
      if {[llength $delays]} {
        puts $channel [format "%-8s %-10s %10s %10.3f %10.3f" $corner $scene $worst_slew \
          [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
      } else {
        puts $channel [format "%-8s %-10s %10s %10s %10s" $corner $scene $worst_slew - -]
      }
    }

    # Sinks that are not reset pins are timed through, as setup and hold.
    set late [expr {$async ? "recovery" : "setup"}]
    set early [expr {$async ? "removal" : "hold"}]
    set where [expr {$async ? "-to" : "-through"}]
    puts $channel [format "%-8s %-12s %10s %10s" mode scene $late $early]
    foreach mode [get_modes *] {
      set mode_name [get_property $mode name]
      foreach scene [get_scenes -modes $mode_name *] {
        puts $channel [format "%-8s %-12s %10s %10s" $mode_name [$scene name] \
          [reset_tree_slack $sink_pins [$scene name] max $where] [reset_tree_slack $sink_pins [$scene name] min $where]]
      }
    }
    foreach fault [lrange $tree_faults 0 19] {
      puts $channel "fault: $fault"
    }
    puts $channel ""
    lappend worst_paths $where $sink_pins
  }
  close $channel

  sta::redirect_file_append_begin $path
  foreach {where pins} $worst_paths {
    foreach scene $scenes {
      report_checks -path_delay max -scenes [$scene name] $where $pins -group_path_count 1
      report_checks -path_delay min -scenes [$scene name] $where $pins -group_path_count 1
    }
  }
  sta::redirect_file_end

  if {[llength $faults]} {
    error "reset trees broken, see $path: [lrange $faults 0 4]"
  }
}
