# PINS FROM A RELEASE TABLE
# The table is one of scripts/lef_compare.py: a macro line, a header, then
# one row a pin shape. Supply rows are skipped, since the grid draws those pins.
proc place_table_pins {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "pin table $path is missing or unreadable"
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]

  set handle [open $path]
  set rows {}
  foreach line [split [read $handle] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {$fields ne {} && ![string match "#*" [lindex $fields 0]]} {
      lappend rows $fields
    }
  }
  close $handle
  if {[llength $rows] < 3 || [lindex $rows 0 0] ne "macro" || [lindex $rows 1 0] ne "order"} {
    error "$path is not a pin table"
  }

  # Outline
  lassign [lindex $rows 0] - macro - - - width height
  if {$macro ne [$block getName]} {
    error "$path holds the pins of $macro, not of [$block getName]"
  }
  set die [$block getDieArea]
  if {round($width * $dbu) != [$die dx] || round($height * $dbu) != [$die dy]} {
    error [format "die is %.2f x %.2f um, and %s has %s x %s um" \
      [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $path $width $height]
  }

  # Signal shapes
  set shapes [dict create]
  set supplies 0
  foreach fields [lrange $rows 2 end] {
    lassign $fields order name direction use layer kind
    if {$use in {POWER GROUND}} {
      incr supplies
      continue
    }
    if {$kind ne "rect" || [llength $fields] != 10} {
      error "$path: pin $name has a shape that is not a rectangle: $fields"
    }
    if {[dict exists $shapes $name]} {
      error "$path: pin $name has more than one shape, and place_pin draws one"
    }
    if {[$tech findLayer $layer] eq "NULL"} {
      error "$path: pin $name is on $layer, which the kit lacks"
    }
    set box {}
    foreach value [lrange $fields 6 9] {
      lappend box [expr {round($value * $dbu)}]
    }
    dict set shapes $name [list $layer {*}$box]
  }

  # Netlist against table
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  set unlisted {}
  foreach name $ports {
    if {![dict exists $shapes $name]} {
      lappend unlisted $name
    }
  }
  set absent {}
  foreach name [dict keys $shapes] {
    if {$name ni $ports} {
      lappend absent $name
    }
  }
  if {$unlisted ne {} || $absent ne {}} {
    error "the netlist and $path differ, [llength $unlisted] ports without a row in the table\
      ([join [lrange $unlisted 0 9]]) and [llength $absent] pins of the table without a port ([join [lrange $absent 0 9]])"
  }

  dict for {name shape} $shapes {
    lassign $shape layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  }

  # Read back
  # place_pin may snap a pin to a track or to the grid, so every shape is
  # compared with its row. Equal shapes also keep the order along each edge.
  set moved {}
  dict for {name shape} $shapes {
    set placed {}
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$placed ne [list $shape]} {
      lappend moved "$name at {$placed}, table {$shape}"
    }
  }
  if {$moved ne {}} {
    error "[llength $moved] pins differ from $path: [lrange $moved 0 4]"
  }
  return "pins: [dict size $shapes] signal pins at their shapes in $path, $supplies supply shapes left to the grid"
}
