# SWAP
# Each flop with a scan twin is rebuilt on the twin under its own name, with
# its nets kept and SCE on the enable port. SCD stays open until stitching.
# OpenROAD's scan_replace crashes on IHP once a power grid exists, and the
# masters differ in pin count, so swapMaster refuses them.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      if {[$inst isCore] && [[$inst getMaster] isSequential]} {
        lappend left "[$inst getName] ($master)"
      }
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, SCE on $enable_port"
  foreach name $left {
    puts "scan: no twin for $name, left out of the chains"
  }
  return $swapped
}

# STITCH
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc single_input_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
      set input $iterm
    }
  }
  if {$inputs == 1} {
    return $input
  }
  return ""
}

# A synchronizer stage is a flop whose asynchronous reset comes straight from
# an input port, through buffers and inverters at most.
proc reset_from_port {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [single_input_cell [$driver getInst]]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are split by x into one group per chain, west to east, and each group
# is walked in columns, up the first and down the next, so that every chain
# starts and ends at the bottom of its group. An even column count keeps both
# ends on the south side.
proc scan_order {flops chains column_width} {
  set located {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set groups {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set group [lrange $located $first $last]
    set x_min [lindex $group 0 1]
    set span [expr {max(1, [lindex $group end 1] - $x_min)}]
    set columns [expr {max(2, 2 * round($span / (2.0 * [dbu $column_width])))}]
    set keyed {}
    foreach flop $group {
      lassign $flop inst x y
      set column [expr {min($columns - 1, int(double($x - $x_min) * $columns / $span))}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $inst $column $key]
    }
    set ordered {}
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend ordered [lindex $flop 0]
    }
    lappend groups $ordered
  }
  return $groups
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The scan output port is tied low in the RTL. Where a buffer drives it, that
# buffer takes the last Q; otherwise a new buffer does, on a net of its own.
proc drive_scan_out {port_name source buffer_master} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set input [single_input_cell [$driver getInst]]
      if {$input ne "" && [string match *buf* [[[$driver getInst] getMaster] getName]]} {
        $input disconnect
        $input connect $source
        place_beside [$driver getInst] [$source getFirstOutput]
        return [$driver getInst]
      }
    }
  }
  if {$net ne "NULL"} {
    $port disconnect
  }
  set out [odb::dbNet_create $block "${port_name}_chain"]
  $port connect $out
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "${port_name}_chain_buf"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $out
  place_beside $buffer [$source getFirstOutput]
  return $buffer
}

proc place_beside {inst driver} {
  set location [[$driver getInst] getLocation]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# chains: a list of {scan_in_port scan_out_port} pairs.
proc scan_stitch {chains column_width buffer_master} {
  set flops [scan_flops]
  foreach inst $flops {
    if {[reset_from_port $inst]} {
      puts "scan: synchronizer stage [$inst getName]"
    }
  }
  set groups [scan_order $flops [llength $chains] $column_width]
  foreach ports $chains group $groups {
    lassign $ports in_port out_port

    # Ending on a synchronizer stage fails the crossing check, so such
    # flops move in front of the last plain flop.
    set moved {}
    while {[llength $group] > 1 && [reset_from_port [lindex $group end]]} {
      set moved [linsert $moved 0 [lindex $group end]]
      set group [lrange $group 0 end-1]
    }
    if {[llength $moved]} {
      set group [linsert $group end-1 {*}$moved]
      puts "scan: [llength $moved] synchronizer flops moved off the end of $out_port"
    }

    set source [port_net $in_port]
    set length 0
    set wire 0
    foreach inst $group {
      [$inst findITerm SCD] connect $source
      set source [q_net $inst]
      incr length
      lassign [centre $inst] x y
      if {$length == 1} {
        set from [list $x $y]
      } else {
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
    }
    drive_scan_out $out_port $source $buffer_master
    puts [format "scan: %s -> %s, %d flops, %.0f um between them, first at (%.1f %.1f), last %s at (%.1f %.1f)" \
      $in_port $out_port $length [microns $wire] [microns [lindex $from 0]] [microns [lindex $from 1]] \
      [[lindex $group end] getName] [microns $x] [microns $y]]
  }
}

# CHECK
# Follows each chain from its input port through buffers and inverters,
# which repair may have put in, to the output port.
proc scan_next {net} {
  set nets [list $net 0]
  set ports {}
  while {[llength $nets]} {
    set next {}
    foreach {net parity} $nets {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          lappend ports [list port [$port getName] $parity]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop $inst $parity]
        }
        if {[single_input_cell $inst] ne ""} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set invert [string match *inv* [[$inst getMaster] getName]]
            lappend next [$output getNet] [expr {$parity ^ $invert}]
          }
        }
      }
    }
    set nets $next
  }
  foreach port $ports {
    if {[string match scan_out* [lindex $port 1]]} {
      return $port
    }
  }
  return [lindex $ports 0]
}

proc scan_check {chains} {
  set block [ord::get_db_block]
  set failed 0
  foreach ports $chains {
    lassign $ports in_port out_port
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set inversions 0
    set seen [dict create]
    while {1} {
      set step [scan_next $net]
      if {$step eq ""} {
        puts "scan: $in_port breaks after $length flops"
        incr failed
        break
      }
      lassign $step kind item parity
      set inversions [expr {$inversions ^ $parity}]
      if {$kind eq "port"} {
        set end $item
        puts "scan: $in_port -> $end, $length flops, [expr {$inversions ? "inverted" : "not inverted"}]"
        if {$end ne $out_port} {
          incr failed
        }
        break
      }
      if {[dict exists $seen [$item getName]]} {
        puts "scan: $in_port loops at [$item getName]"
        incr failed
        break
      }
      dict set seen [$item getName] 1
      incr length
      set net [[$item findITerm Q] getNet]
    }
  }
  return $failed
}
