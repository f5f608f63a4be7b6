source [file join [file dirname [info script]] .. common spares.tcl]
set start [clock seconds]
set results $::env(TOP_DIR)
set reports $results/reports
file mkdir $reports

read_liberty $::env(CELL_LIB)
read_liberty $::env(PAIR_LIB)
read_db $results/1_floorplan.odb
set ::clock_tree_built 0
read_sdc $::env(TOP_SDC)
source $::env(RC_TCL)
set_thread_count $::env(THREADS)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set summary [open $reports/place.rpt w]
proc note {text} {
  puts $text
  puts $::summary $text
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set step_start [clock seconds]
proc step_done {name} {
  note "$name: [expr {[clock seconds] - $::step_start}] s"
  set ::step_start [clock seconds]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# EDGE REGISTERS
# The west sample registers, the east error registers (E0) and the output
# registers (S6) stand at their own edge, so that a port budget covers only
# the edge and the strip is crossed from register to register. They are held
# at their port's height through the global placement and legalized after it.
proc is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      set found [concat $found [registers_behind [[$inst getFirstOutput] getNet]]]
    }
  }
  return $found
}

proc register_ahead {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return $inst
  }
  if {[is_repeater $inst]} {
    return [register_ahead [[$inst findITerm A] getNet]]
  }
  return ""
}

set die [$block getDieArea]
set edge_registers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match afe_* $name]} {
    set registers [registers_behind $net]
    set x [$die xMin]
  } elseif {[string match dec_error* $name]} {
    set registers [registers_behind $net]
    set x [$die xMax]
  } elseif {[string match dec_sample* $name]} {
    set registers [register_ahead $net]
    set x [$die xMax]
  } else {
    continue
  }
  set y [lindex [centre $port] 1]
  foreach inst $registers {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {min(max($x - $width / 2, [$die xMin]), [$die xMax] - $width)}] $y
    $inst setPlacementStatus FIRM
    lappend edge_registers $inst
  }
}
note "edge registers: [llength $edge_registers]"

# ROUTING LAYERS
# The top routes over the partitions on TopMetal1 and TopMetal2 as well.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2

# GLOBAL PLACEMENT
# The placer stops at 10% overflow with a few cells still over the channels'
# soft blockages, pulled there by the ports at the channel mouths. A first
# legalization with hard blockages moves them into the strip; the blockages
# are soft again for the repair, whose buffers may go into the channels.
proc channel_blockages {kind} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    set replacement [odb::dbBlockage_create $::block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$kind eq "soft"} {
      $replacement setSoft
    }
    odb::dbBlockage_destroy $blockage
  }
}

global_placement -timing_driven -density 0.6
foreach inst $edge_registers {
  $inst setPlacementStatus PLACED
}
channel_blockages hard
detailed_placement
channel_blockages soft
step_done "global placement"

# SCAN CHAINS
# Chain i = 2p + j runs from port scan_in[i] through a segment of top flops into
# u_pair<p>/scan_in[j], through the partition, and from u_pair<p>/scan_out[j]
# to port scan_out[i]. The top flops are cut into eight segments by location:
# west and east at the median x, then each side north and south at its median y,
# so that every partition takes the quarter of the strip beside it; each quarter
# is cut again at its median x, and j = 0 takes the half nearer the channel.
# Medians rather than the die's centre lines keep the chains equal in length.

proc split_at_median {insts axis} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex $::position($inst) $index] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A flop's clock tree is named by the cell that starts its branch: the clock
# mux of its domain for a free-running clock, or its clock gate.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Behind a clock gate the tree keeps the clock of the gate's own input.
proc clock_domain {tree} {
  set inst [$::block findInst $tree]
  while {$inst ne "NULL" && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set tree [clock_root [[$inst findITerm CLK] getNet]]
    set inst [$::block findInst $tree]
  }
  return $tree
}

# Synchronizer first stages are the registers named meta (ec_sync) and
# meta_n (ec_reset_sync).
proc first_stage {inst} {
  return [string match *meta* [$inst getName]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# From a start point, take the tree whose nearest flop is closest, walk that
# tree nearest first, and go on from its last flop. Each tree is entered once,
# so a segment needs one lockup latch for each tree after its first. Trees of
# other clocks than the partition's come first, so that the segment enters the
# partition from its own clock and the last lockup latch crosses no domain.
proc order_segment {flops point domain} {
  set order {}
  while {[llength $flops]} {
    set candidates {}
    foreach flop $flops {
      if {[clock_domain $::tree($flop)] ne $domain} {
        lappend candidates $flop
      }
    }
    if {![llength $candidates]} {
      set candidates $flops
    }
    set best ""
    foreach flop $candidates {
      set gap [distance $point $::position($flop)]
      if {$best eq "" || $gap < $best_gap} {
        set best $flop
        set best_gap $gap
      }
    }
    set tree $::tree($best)
    set members {}
    set others {}
    foreach flop $flops {
      if {$::tree($flop) eq $tree} {
        lappend members $flop
      } else {
        lappend others $flop
      }
    }
    set tree_order {}
    while {[llength $members]} {
      set best 0
      set best_gap ""
      set index 0
      foreach flop $members {
        set gap [distance $point $::position($flop)]
        if {$best_gap eq "" || $gap < $best_gap} {
          set best $index
          set best_gap $gap
        }
        incr index
      }
      set flop [lindex $members $best]
      lappend tree_order $flop
      set point $::position($flop)
      set members [lreplace $members $best $best]
    }
    set order [concat $order [keep_first_stage_inside $tree_order]]
    set point $::position([lindex $order end])
    set flops $others
  }
  return $order
}

# No tree's walk may end on a synchronizer's first stage, since a lockup latch
# or the partition's scan input follows it: the last flop of the tree that is
# not one changes places with the end.
proc keep_first_stage_inside {order} {
  set last [expr {[llength $order] - 1}]
  if {$last < 0 || ![first_stage [lindex $order end]]} {
    return $order
  }
  for {set index $last} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {$::tree($flop) ne $::tree([lindex $order end])} {
      break
    }
    if {![first_stage $flop]} {
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  error "scan segment ends in a tree of synchronizer first stages only"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

proc add_lockup {chain count data_net clock_net location} {
  set name scan_lockup_${chain}_$count
  set latch [odb::dbInst_create $::block [$::db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] scan_tie_${chain}_$count]
  set tie_net [odb::dbNet_create $::block scan_tie_net_${chain}_$count]
  set out_net [odb::dbNet_create $::block ${name}_q]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $out_net
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $out_net
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# Removes cells left without loads by the stitching, back to their tie cells.
# Nets go by name, since one may be removed while still in the list.
proc sweep {names} {
  while {[llength $names]} {
    set net [$::block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set position($inst) [centre $inst]
    set tree($inst) [clock_root [[$inst findITerm CLK] getNet]]
  }
}

lassign [split_at_median $flops x] west east
lassign [split_at_median $west y] south_west north_west
lassign [split_at_median $east y] south_east north_east
set quarter(0) $north_west
set quarter(1) $north_east
set quarter(2) $south_west
set quarter(3) $south_east
foreach p {0 1 2 3} {
  lassign [split_at_median $quarter($p) x] low high
  if {$p == 0 || $p == 2} {
    set segment([expr {2 * $p}]) $high
    set segment([expr {2 * $p + 1}]) $low
  } else {
    set segment([expr {2 * $p}]) $low
    set segment([expr {2 * $p + 1}]) $high
  }
}

set scan_nets 0
set swept {}
set chains [open $reports/scan_chains.rpt w]
puts $chains [format "%-6s %-18s %6s %8s  %s" chain partition flops lockups trees]
foreach chain {0 1 2 3 4 5 6 7} {
  set p [expr {$chain / 2}]
  set j [expr {$chain % 2}]
  set pair [$block findInst u_pair$p]
  set pair_in [$pair findITerm "scan_in\[$j\]"]
  set pair_out [$pair findITerm "scan_out\[$j\]"]
  set pair_tree [clock_root [[$pair findITerm clk] getNet]]

  set start_point [centre [$block findBTerm "scan_in\[$chain\]"]]
  set order [order_segment $segment($chain) $start_point [clock_domain $pair_tree]]
  set order [keep_first_stage_inside $order]

  set data_net [port_net "scan_in\[$chain\]"]
  set previous ""
  set lockups 0
  set trees {}
  foreach flop $order {
    if {$previous ne "" && $tree($flop) ne $tree($previous)} {
      set data_net [add_lockup $chain [incr lockups] $data_net \
        [[$previous findITerm CLK] getNet] [$previous getLocation]]
    }
    [$flop findITerm SCD] connect $data_net
    set data_net [output_net $flop Q]
    if {$tree($flop) ni $trees} {
      lappend trees $tree($flop)
    }
    set previous $flop
  }
  if {$previous ne "" && $tree($previous) ne $pair_tree} {
    set data_net [add_lockup $chain [incr lockups] $data_net \
      [[$previous findITerm CLK] getNet] [$previous getLocation]]
  }
  if {[$pair_in getNet] ne "NULL"} {
    lappend swept [[$pair_in getNet] getName]
    $pair_in disconnect
  }
  $pair_in connect $data_net

  # The RTL ties the scan outputs low. The port moves to a net of its own, and
  # the tie-off left without loads goes in the sweep.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} {
    lappend swept [[$port getNet] getName]
    $port disconnect
  }
  set out_net [odb::dbNet_create $block scan_out_$chain]
  $port connect $out_net
  if {[$pair_out getNet] ne "NULL"} {
    lappend swept [[$pair_out getNet] getName]
    $pair_out disconnect
  }
  $pair_out connect $out_net

  puts $chains [format "%-6s %-18s %6d %8d  %s" $chain u_pair$p/scan_in\[$j\] [llength $order] $lockups $trees]
}
sweep $swept
close $chains
global_connect
note "scan: [llength $flops] top flops in 8 chains, see scan_chains.rpt"
step_done "scan stitching"

# RESET TREES
source [file join [file dirname [info script]] .. common reset_tree.tcl]
reset_tree_build \
  sym {u_rst_sym.sync_n*} {{sg13g2_buf_16 8} {sg13g2_buf_8 1} {sg13g2_buf_8 1} {sg13g2_buf_8 8} {sg13g2_buf_2 8}} \
  mgmt {u_rst_mgmt.sync_n*} {{sg13g2_buf_8 2} {sg13g2_buf_8 8} {sg13g2_buf_2 8}} \
  sym_mgmt {u_rst_sym_mgmt.sync_n*} {{sg13g2_buf_2 8}}
step_done "reset trees"

# SPARE CELLS
# Three groups go to the centres of mass of the top's logic, by a k-means over
# the placed cells weighted by area. A fourth centre is held at the centroid of
# the configuration registers' flops, since a metal change there found its
# nearest group 355 um away and lost 0.118 ns of setup on the new wire.
set spare_free_groups 3
set spare_anchor_pattern {u_cfg_regs.*}

set masses {}
set anchor_x 0.0
set anchor_y 0.0
set anchor_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  lassign [centre $inst] x y
  lappend masses [list $x $y [expr {double([$master getWidth]) * [$master getHeight]}]]
  if {[is_flop $inst] && [string match $spare_anchor_pattern [$inst getName]]} {
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr anchor_count
  }
}
if {$anchor_count == 0} {
  error "no flop matches $spare_anchor_pattern"
}
set anchor [list [expr {$anchor_x / $anchor_count}] [expr {$anchor_y / $anchor_count}]]

# Seeds at the area quantiles along x, on the mean y of the logic.
set masses [lsort -real -index 0 $masses]
set total 0.0
set sum_y 0.0
foreach mass $masses {
  set total [expr {$total + [lindex $mass 2]}]
  set sum_y [expr {$sum_y + [lindex $mass 1] * [lindex $mass 2]}]
}
set centres {}
set running 0.0
set quantile 0
foreach mass $masses {
  set running [expr {$running + [lindex $mass 2]}]
  while {$quantile < $spare_free_groups && $running >= ($quantile + 0.5) * $total / $spare_free_groups} {
    lappend centres [list [lindex $mass 0] [expr {$sum_y / $total}]]
    incr quantile
  }
}
lappend centres $anchor

proc nearest_centre {x y centres} {
  set best 0
  set best_gap ""
  set index 0
  foreach centre $centres {
    set gap [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
    incr index
  }
  return $best
}

set assignment {}
for {set iteration 1} {$iteration <= 100} {incr iteration} {
  set previous $assignment
  set assignment {}
  set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
  foreach mass $masses {
    lassign $mass x y weight
    set index [nearest_centre $x $y $centres]
    lappend assignment $index
    lassign [lindex $sums $index] sum_x sum_y sum_weight
    lset sums $index [list [expr {$sum_x + $x * $weight}] [expr {$sum_y + $y * $weight}] [expr {$sum_weight + $weight}]]
  }
  if {$assignment eq $previous} {
    break
  }
  for {set index 0} {$index < $spare_free_groups} {incr index} {
    lassign [lindex $sums $index] sum_x sum_y sum_weight
    if {$sum_weight > 0} {
      lset centres $index [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
    }
  }
}
note "spare centres: k-means of [llength $masses] cells settled after $iteration passes"

# A centre over a partition would leave its group for the legalizer to
# scatter, so it moves to the nearest cell of its own cluster instead.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set points {}
for {set index 0} {$index < [llength $centres]} {incr index} {
  lassign [lindex $centres $index] x y
  set covered 0
  foreach box $partitions {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set covered 1
    }
  }
  if {$covered} {
    set best_gap ""
    foreach mass $masses member $assignment {
      if {$member != $index} {
        continue
      }
      set gap [expr {hypot([lindex $mass 0] - $x, [lindex $mass 1] - $y)}]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best_gap $gap
        set moved [lrange $mass 0 1]
      }
    }
    note "spare centre $index lay over a partition and moves [format %.0f [microns $best_gap]] um"
    lassign $moved x y
  }
  lappend points [list [expr {round($x)}] [expr {round($y)}]]
}

add_spare_groups $points $results/spares.tsv
note "spare group  centre x  centre y  cells  area share  from u_cfg_regs (um)"
for {set index 0} {$index < [llength $points]} {incr index} {
  lassign [lindex $points $index] x y
  set members 0
  set weight 0.0
  foreach mass $masses member $assignment {
    if {$member == $index} {
      incr members
      set weight [expr {$weight + [lindex $mass 2]}]
    }
  }
  note [format "%11s  %8.1f  %8.1f  %5d  %9.1f%%  %.1f" [format %02d $index] [microns $x] [microns $y] $members \
    [expr {100 * $weight / $total}] [microns [distance [list $x $y] $anchor]]]
}
note [format "u_cfg_regs: %d flops, centroid at %.1f %.1f um" $anchor_count [microns [lindex $anchor 0]] [microns [lindex $anchor 1]]]
step_done "spare cells"

# REPAIR
# Long wires from the north and south ports run up the channels, where the soft
# blockages admit only these buffers.
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length 500 -case_ports

# PORT NETS
# Later timing repair removed the buffer behind cfg_in_valid and hung its
# logic on the port. The port nets are kept as they are now, so that every
# port meets a buffer, and hold buffers go behind it.
foreach port [get_ports -filter "direction == input || direction == output"] {
  if {[get_full_name $port] ni {clk_sym clk_mgmt clk_scan}} {
    set_dont_touch [get_nets -of_objects $port]
  }
}
step_done "repair_design"

detailed_placement
check_placement
step_done "detailed placement"

# REPORTS
estimate_parasitics -placement
set strip_bottom 0
set strip_top [microns [[$block getDieArea] yMax]]
foreach p {0 1 2 3} {
  set box [[$block findInst u_pair$p] getBBox]
  if {$p < 2} {
    set strip_top [expr {min($strip_top, [microns [$box yMin]])}]
  } else {
    set strip_bottom [expr {max($strip_bottom, [microns [$box yMax]])}]
  }
}
set strip_cells 0.0
set channel_cells 0.0
set channel_count 0
set channel_misfits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set y [lindex [centre $inst] 1]
  if {$y >= $strip_bottom * $dbu && $y <= $strip_top * $dbu} {
    set strip_cells [expr {$strip_cells + $area}]
  } else {
    set channel_cells [expr {$channel_cells + $area}]
    incr channel_count
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      lappend channel_misfits [$inst getName]
    }
  }
}
set strip_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $strip_bottom && [microns [$box yMax]] <= $strip_top} {
    set strip_rows [expr {$strip_rows + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
note "strip: [format %.0f $strip_cells] um2 of cells in [format %.0f $strip_rows] um2 of rows, [format %.1f [expr {100 * $strip_cells / $strip_rows}]]%"
note "channels: $channel_count cells, [format %.0f $channel_cells] um2, [llength $channel_misfits] that are not buffers [lrange $channel_misfits 0 9]"
note [spare_summary]
report_design_area

note "setup at [file rootname [file tail $::env(CELL_LIB)]], ideal clocks:"
note "  worst slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
note "  total negative slack [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

write_db $results/2_place.odb
write_def $results/2_place.def
note "runtime: [expr {[clock seconds] - $start}] s"
close $summary
