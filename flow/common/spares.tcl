# SPARE GROUP
# Every input of a group sits on a tie-low cell, which holds the flop in
# reset with its clock low. Every output is left open.
set spare_mix {
  inv   sg13g2_inv_1     2
  buf   sg13g2_buf_2     1
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  aoi21 sg13g2_a21oi_1   1
  oai21 sg13g2_o21ai_1   1
  mux2  sg13g2_mux2_1    1
  flop  sg13g2_sdfrbpq_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8   ;# the kit's fanout limit
set spare_rows 3

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc spare_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The group's cells go in a small block of rows around the point, and the
# detailed placer legalizes them with the rest.
proc add_spare_group {group x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set row_height [spare_dbu 3.78]
  set site [spare_dbu 0.48]
  set tag [format %02d $group]

  set cells {}
  foreach {kind master count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block [$db findMaster $master] spare_${tag}_$kind$index]
    }
  }

  set inputs {}
  foreach inst $cells {
    set inputs [concat $inputs [spare_input_pins $inst]]
  }
  set tie_count [expr {int(ceil([llength $inputs] / double($::spare_tie_fanout)))}]
  set tie_master [$db findMaster $::spare_tie]
  set tie_nets {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master spare_${tag}_tie$index]
    set net [odb::dbNet_create $block spare_${tag}_low$index]
    [$tie findITerm $::spare_tie_pin] connect $net
    lappend cells $tie
    lappend tie_nets $net
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $tie_nets [expr {$index % $tie_count}]]
    incr index
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  set widths [lrepeat $::spare_rows 0]
  set index 0
  foreach inst $cells {
    set row [expr {$index % $::spare_rows}]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
    incr index
  }
  set base_row [expr {int(($y - [$core yMin]) / $row_height) - $::spare_rows / 2}]
  set offsets [lrepeat $::spare_rows 0]
  set index 0
  foreach inst $cells {
    set row [expr {$index % $::spare_rows}]
    set left [expr {$x - [lindex $widths $row] / 2 + [lindex $offsets $row]}]
    set left [expr {[$core xMin] + ($left - [$core xMin]) / $site * $site}]
    $inst setLocation $left [expr {[$core yMin] + ($base_row + $row) * $row_height}]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {[lindex $offsets $row] + [[$inst getMaster] getWidth]}]
    incr index
  }
  return $cells
}

# GRID
# Points at the centres of a columns by rows division of the box. A point
# inside a keep-out box falls away.
proc spare_grid {box columns rows keepouts} {
  lassign $box x0 y0 x1 y1
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
      set inside 0
      foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Dont_touch keeps every spare and tie net through the later repairs. The
# flops take it too: their clock pins sit on a tie net, so the tree builder
# never has to connect them.
proc add_spare_groups {points manifest} {
  set channel [open $manifest w]
  puts $channel "instance\tmaster\tgroup"
  set group 0
  set count 0
  foreach point $points {
    foreach inst [add_spare_group $group {*}$point] {
      $inst setDoNotTouch 1
      puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t$group"
      incr count
    }
    incr group
  }
  close $channel
  puts "spares: $group groups, $count cells with their ties, listed in $manifest"
}

# PARTITION
# A grid of 9 by 4 over the logic below the north tables. Points on the
# west table, or within 20 um of it, fall away.
proc add_pair_spares {manifest} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [spare_dbu 20]
  set centre [expr {([$core yMin] + [$core yMax]) / 2}]
  set foot [$core yMax]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[$box yMin] > $centre} {
      set foot [expr {min($foot, [$box yMin] - $margin)}]
    }
  }
  set box [list [$core xMin] [$core yMin] [$core xMax] $foot]
  add_spare_groups [spare_grid $box 9 4 $keepouts] $manifest
}

# SUMMARY
# Spare cells and their ties, counted apart from the logic.
proc spare_summary {} {
  set spares 0
  set spare_area 0.0
  set logic 0
  set logic_area 0.0
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[is_spare $inst]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    } else {
      incr logic
      set logic_area [expr {$logic_area + $area}]
    }
  }
  return [format "logic %d cells, %.0f um2; spares %d cells with their ties, %.0f um2" \
    $logic $logic_area $spares $spare_area]
}
