# PARTITION CLOCK TREE PLAN
# Builds the partition's clock tree to the plan of the specification
# (section Clock, "Partition clock tree plan"): four levels of cells from
# the clock pin to every register, each level of one cell, and the clock
# gates hung so that their registers stand at the same depth as the
# free-running ones. No builder balances one branch against another, so no
# gated branch sets the depth of the rest.
#
# Cells are named clock_plan_<level>_<index>, their output nets the same
# with _net. The levels, from the registers up:
#   leaf    drives at most 8 registers within the leaf diameter; a gated
#           register's leaf stands beside its gate
#   tap     drives the leaves of free-running registers
#   branch  drives taps and the gates of the coefficient words
#   root    beside the clock pin, driven by it; drives branches and the
#           gates hung one level higher, which drive their leaves through
#           drivers beside them
# Upper levels group their children by splitting across the longer side of
# their box (reset_tree.tcl); leaves are grown from the outermost register
# inwards, so that stragglers go with their neighbours.

set clock_plan_fanout 8

proc clock_plan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A sink or cell input as an item {iterm x y}: a macro's pin where it lies,
# a cell's pin at the cell's centre.
proc clock_plan_item {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $iterm {*}[clock_plan_centre [$iterm getInst]]]
}

proc clock_plan_is_gate {inst} {
  return [string match sg13g2_*gcp_* [[$inst getMaster] getName]]
}

# Sinks behind a net through buffers. The buffers are taken out and the
# sinks disconnected; an inverter on the way is an error.
proc clock_plan_strip {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend buffers $inst
      set sinks [concat $sinks [clock_plan_strip [[$inst getFirstOutput] getNet]]]
    } elseif {[string match sg13g2_inv_* $master]} {
      error "clock plan: inverter [$inst getName] on [$net getName]"
    } else {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach inst $buffers {
    set out [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  return $sinks
}

# Largest span (width plus height of the box) of a group of items, in um.
proc clock_plan_span {group} {
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

# Leaf groups of at most capacity items within a span: the item farthest
# from the centroid of those left seeds a group, which takes the nearest
# items left up to the capacity, none farther from the seed than half the
# diameter, so that stragglers go with their neighbours first and not last.
proc clock_plan_leaf_groups {items capacity diameter} {
  set groups {}
  set left $items
  set reach [expr {$diameter / 2.0}]
  while {[llength $left]} {
    lassign [reset_tree_centroid $left] cx cy
    set seed 0
    set far -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
      if {$distance > $far} {
        set far $distance
        set seed $index
      }
      incr index
    }
    lassign [lindex $left $seed] -> sx sy
    set ranked {}
    set index 0
    foreach item $left {
      lappend ranked [list [expr {abs([lindex $item 1] - $sx) + abs([lindex $item 2] - $sy)}] $index]
      incr index
    }
    set members {}
    foreach pair [lsort -integer -index 0 $ranked] {
      lassign $pair distance index
      if {[llength $members] == $capacity || ($distance > $reach && [llength $members])} {
        break
      }
      lappend members $index
    }
    set group {}
    foreach index [lsort -integer -decreasing $members] {
      lappend group [lindex $left $index]
      set left [lreplace $left $index $index]
    }
    lappend groups $group
  }
  return $groups
}

# Groups of the upper levels: the fewest of at most capacity items, split
# across the longer side of their box.
proc clock_plan_groups {items capacity} {
  set count [expr {([llength $items] + $capacity - 1) / $capacity}]
  return [reset_tree_split $items $count]
}

# A cell of the tree at the centroid of its children (or at a given point),
# driving them. Returns its input as an item.
proc clock_plan_cell {level cell children {at {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock plan: no cell $cell"
  }
  set name clock_plan_${level}_[incr ::clock_plan_count($level)]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  $output connect $net
  foreach child $children {
    set iterm [lindex $child 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  if {[llength $at] == 2} {
    lassign $at x y
  } elseif {![llength $children]} {
    error "clock plan: $name has neither children nor a place"
  } else {
    lassign [reset_tree_centroid $children] x y
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::clock_plan_cells $name
  dict lappend ::clock_plan_levels $level $name
  return [list [$inst findITerm A] $x $y]
}

# A level of cells over the groups of the items.
proc clock_plan_level {level cell items capacity {diameter 0}} {
  set parents {}
  if {$diameter > 0} {
    set groups [clock_plan_leaf_groups $items $capacity $diameter]
  } else {
    set groups [clock_plan_groups $items $capacity]
  }
  foreach group $groups {
    lappend parents [clock_plan_cell $level $cell $group]
    dict lappend ::clock_plan_spans $level [clock_plan_span $group]
  }
  return $parents
}

# plan is a dict: root, trunk, branch, tap, leaf and driver give the cell of
# each level, leaf_diameter the span of a leaf's sinks in um, and high the
# name patterns of the gates hung one level higher.
proc clock_plan_build {port plan} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock plan: no port $port"
  }
  set net [$bterm getNet]
  array unset ::clock_plan_count
  set ::clock_plan_cells {}
  set ::clock_plan_levels [dict create]
  set ::clock_plan_spans [dict create]
  set fanout $::clock_plan_fanout
  set diameter [expr {[dict get $plan leaf_diameter] * 1000}]

  set free {}
  set gates {}
  set macros [dict create]
  foreach iterm [clock_plan_strip $net] {
    set inst [$iterm getInst]
    if {[clock_plan_is_gate $inst]} {
      lappend gates $iterm
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend macros [$inst getName] [clock_plan_item $iterm]
    } else {
      lappend free [clock_plan_item $iterm]
    }
  }

  # Gates: each gate's registers go to its own leaves.
  set tap_items {}
  set root_items {}
  set ::clock_plan_gates {}
  foreach gate $gates {
    set inst [$gate getInst]
    set output [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [clock_plan_strip $output] {clock_plan_item $iterm}]
    if {[llength $sinks] == 0} {
      error "clock plan: gate [$inst getName] clocks nothing"
    }
    set beside {}
    if {[dict exists $plan gate_leaf_at] && [dict get $plan gate_leaf_at] eq "gate"} {
      set beside [clock_plan_centre $inst]
    }
    set leaves [lmap group [clock_plan_leaf_groups $sinks $fanout $diameter] {
      dict lappend ::clock_plan_spans leaf [clock_plan_span $group]
      clock_plan_cell leaf [dict get $plan gate_leaf] $group $beside
    }]
    set high 0
    foreach pattern [dict get $plan high] {
      if {[string match $pattern [$inst getName]]} {
        set high 1
      }
    }
    if {!$high && [llength $leaves] > $fanout} {
      error "clock plan: gate [$inst getName] needs [llength $leaves] leaves, more than $fanout; hang it higher"
    }
    if {$high} {
      set location [clock_plan_centre $inst]
      set count [expr {([llength $leaves] + $fanout - 1) / $fanout}]
      set drivers [lmap group [reset_tree_split $leaves $count] {
        clock_plan_cell driver [dict get $plan driver] $group $location
      }]
      foreach driver $drivers {
        [lindex $driver 0] connect $output
      }
      lappend root_items [clock_plan_item $gate]
    } else {
      foreach leaf $leaves {
        [lindex $leaf 0] connect $output
      }
      lappend tap_items [clock_plan_item $gate]
    }
    lappend ::clock_plan_gates [list [$inst getName] [llength $sinks] [llength $leaves] $high [clock_plan_span $sinks]]
  }

  # Free-running registers. Each macro's two clock pins get a leaf of their
  # own, which the macro branches replace (clocks.tcl).
  set leaves [clock_plan_level leaf [dict get $plan leaf] $free $fanout $diameter]
  dict for {macro pins} $macros {
    lappend leaves [clock_plan_cell leaf [dict get $plan leaf] $pins]
  }
  if {[dict get $plan tap] ne "none"} {
    set taps [clock_plan_level tap [dict get $plan tap] $leaves $fanout [expr {[dict get $plan tap_diameter] * 1000}]]
  } else {
    set taps $leaves
  }
  set branches [clock_plan_level branch [dict get $plan branch] [concat $taps $tap_items] [dict get $plan branch_fanout] [expr {[dict get $plan branch_diameter] * 1000}]]

  # The roots stand beside the port, which drives each of them.
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root_at [expr {[dict exists $plan root_at] ? [dict get $plan root_at] : "port"}]
  set root_children [concat $branches $root_items]
  set roots [dict get $plan roots]
  if {[llength $root_children] > $roots * $fanout} {
    error "clock plan: [llength $root_children] branches and gates for $roots roots"
  }
  foreach group [reset_tree_split $root_children $roots] {
    set place $at
    if {$root_at eq "centroid"} {
      set place [reset_tree_centroid $group]
    } elseif {$root_at eq "midway"} {
      lassign [reset_tree_centroid $group] gx gy
      set place [list [expr {([lindex $at 0] + $gx) / 2}] [expr {([lindex $at 1] + $gy) / 2}]]
    }
    set root [clock_plan_cell root [dict get $plan root] $group $place]
    [lindex $root 0] connect $net
  }
  # A root of their own for the macro branches, which tune_macro_branch
  # (clocks.tcl) hangs on it, so that their long wires load no register's
  # root.
  if {[dict exists $plan macro_root]} {
    set root [clock_plan_cell macro_root [dict get $plan macro_root] {} $at]
    [lindex $root 0] connect $net
  }

  set counts [lmap level {root branch tap driver leaf} {llength [clock_plan_insts $level]}]
  puts "clock plan: [llength $free] free sinks and [llength $gates] gates on $port;\
 root, branch, tap, driver and leaf cells [join $counts { + }]"
}

# SIZES
# Each cell of a level takes the smallest of its sizes for the load that it
# drives at the scene, in pF, against the upper limits of all but the last
# size. A leaf's few registers need no more than a buf_2, which is as fast
# as a buf_4 up to 40 fF and loads the level above less; a leaf that drives
# a long way from a gate takes a larger size.
proc clock_plan_size {level sizes limits scene} {
  set counts [dict create]
  foreach inst [clock_plan_insts $level] {
    set net [get_nets [[[$inst getFirstOutput] getNet] getName]]
    set load [expr {[sta::Net_capacitance $net [sta::find_scene $scene] max] * 1e12}]
    set cell [lindex $sizes end]
    foreach size [lrange $sizes 0 end-1] limit $limits {
      if {$load <= $limit} {
        set cell $size
        break
      }
    }
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    dict incr counts $cell
  }
  puts "clock plan: $level cells sized at $scene, [join [lmap {cell count} $counts {list $count $cell}] {, }]"
}

# The repairs keep the tree's cells as built; call once the macro branches
# are in place.
proc clock_plan_keep {} {
  set block [ord::get_db_block]
  set names {}
  foreach name $::clock_plan_cells {
    if {[$block findInst $name] ne "NULL"} {
      lappend names $name
    }
  }
  set_dont_touch [get_cells $names]
}

# The cells of a level that still stand: a macro's own leaf goes when its
# branch is tuned.
proc clock_plan_insts {level} {
  set block [ord::get_db_block]
  set insts {}
  if {[dict exists $::clock_plan_levels $level]} {
    foreach name [dict get $::clock_plan_levels $level] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
  }
  return $insts
}

# CHECK
# Depth of each sink below the port, counting every cell on the way (a
# gate counts as a level), and faults: a driver over the fanout limit.
proc clock_plan_walk {net depth {parity 0}} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set next [expr {$parity ^ [string match sg13g2_inv_* $master]}]
      clock_plan_walk [[$inst getFirstOutput] getNet] [expr {$depth + 1}] $next
    } elseif {[clock_plan_is_gate $inst]} {
      if {$parity} {
        lappend ::clock_plan_faults "[$inst getName] gets the inverted clock"
      }
      clock_plan_walk [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] $parity
    } else {
      if {$parity} {
        lappend ::clock_plan_faults "[$inst getName] gets the inverted clock"
      }
      lappend ::clock_plan_sinks [list $iterm $depth]
    }
  }
  if {$loads > $::clock_plan_fanout} {
    lappend ::clock_plan_faults "[$net getName] drives $loads loads"
  }
}

# Writes the plan's table: cells, counts, fanouts and spans by level, the
# gates and the depth of the sinks. Returns the faults: sinks of registers
# at another depth than levels, or a fanout over the limit.
proc clock_plan_report {path port levels} {
  set block [ord::get_db_block]
  set ::clock_plan_sinks {}
  set ::clock_plan_faults {}
  clock_plan_walk [[$block findBTerm $port] getNet] 0
  set depths [dict create]
  foreach sink $::clock_plan_sinks {
    lassign $sink iterm depth
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    dict incr depths "$kind $depth"
    if {$kind eq "register" && $depth != $levels} {
      lappend ::clock_plan_faults "[$inst getName] at depth $depth of $levels"
    }
  }

  set channel [open $path w]
  puts $channel [format "%-8s %-16s %6s %10s %12s" level cell cells fanout "span, um"]
  foreach level {root macro_root branch tap driver leaf} {
    set insts [clock_plan_insts $level]
    if {![llength $insts]} {
      continue
    }
    set cells [lsort -unique [lmap inst $insts {[$inst getMaster] getName}]]
    set fanouts [lmap inst $insts {expr {[llength [[[$inst getFirstOutput] getNet] getITerms]] - 1}}]
    set span -
    if {[dict exists $::clock_plan_spans $level]} {
      set span [format %.1f [tcl::mathfunc::max {*}[dict get $::clock_plan_spans $level]]]
    }
    puts $channel [format "%-8s %-16s %6d %10s %12s" $level [join $cells ,] [llength $insts] \
      "[tcl::mathfunc::min {*}$fanouts] to [tcl::mathfunc::max {*}$fanouts]" $span]
  }
  puts $channel ""
  puts $channel [format "%-56s %9s %7s %9s  %s" gate registers leaves "span, um" level]
  foreach gate [lsort -index 0 $::clock_plan_gates] {
    lassign $gate name sinks leaves high span
    puts $channel [format "%-56s %9d %7d %9.1f  %s" $name $sinks $leaves $span [expr {$high ? "root" : "branch"}]]
  }
  puts $channel ""
  puts $channel "sinks by kind and depth (cells from the port, a gate counting as one)"
  foreach key [lsort [dict keys $depths]] {
    puts $channel [format "  %-16s %6d" $key [dict get $depths $key]]
  }
  puts $channel "faults: [llength $::clock_plan_faults]"
  foreach fault [lrange $::clock_plan_faults 0 19] {
    puts $channel "  $fault"
  }
  close $channel
  return $::clock_plan_faults
}
