# ARRIVALS
# A clock pin's rising arrival in a scene, midway between early and late as
# sign-off takes it, in ns.
proc clock_arrival {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc is_macro_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_macro_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The registers that capture a macro's read data.
proc capture_clock_pins {macro} {
  set pins {}
  foreach end [get_fanout -from [get_pins $macro/B_DOUT*] -endpoints_only] {
    if {[is_macro_pin $end] || [$end is_top_level_port]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [$end instance] -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrivals {pins scene} {
  set values {}
  foreach pin $pins {
    set value [clock_arrival $pin $scene]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return $values
}

# How far a macro's clock leads its capture registers, in ns.
proc macro_lead {macro scene} {
  set capture [mean [arrivals [capture_clock_pins $macro] $scene]]
  set macro_pin [tcl::mathfunc::max {*}[arrivals [get_pins $macro/*_CLK] $scene]]
  return [expr {$capture - $macro_pin}]
}

# MACRO BRANCH
# Each macro's two clock pins get a driver of their own beside them. It is
# fed from the net of the tree that its leaf hung on or from one further up,
# directly or through a buffer at that net's driver, and it is a buffer or an
# inverter as the net's polarity asks. Every size is tried, and the branch
# that puts the lead nearest the middle of the window is kept.
proc inverting {inst} {
  return [string match *inv* [[$inst getMaster] getName]]
}

# {net parity} for each net above a leaf, parity 1 where it is inverted
# with respect to the leaf.
proc tree_above {leaf} {
  set found {}
  set net $leaf
  set parity 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $found
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $found
    }
    set parity [expr {$parity ^ [inverting $inst]}]
    set net [$input getNet]
    lappend found [list $net $parity]
  }
}

proc net_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getITerms] 0]
  }
  return [[$driver getInst] getLocation]
}

proc branch_cell {name master location input output pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [$master getName]} {
    if {[$inst findITerm $pin] ne "NULL"} {
      $inst swapMaster $master
    } else {
      odb::dbInst_destroy $inst
      set inst NULL
    }
  }
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setPlacementStatus PLACED
    [$inst findITerm $pin] connect $output
  }
  $inst setLocation {*}$location
  set a [$inst findITerm A]
  if {[$a getNet] ne $input} {
    $a disconnect
    $a connect $input
  }
  return $inst
}

# The branch is a driver at the macro, fed from the tree net directly or
# through feed cells: a buffer of 4 or more beside that net's driver, which
# drives the way to the macro, and a small buffer or a delay cell at the
# macro. The long wire always has a strong driver (a buf_2 feed at the
# driver moved a bank's lead by 0.1 ns from placement to routing). The delay
# cells serve the shorter tree, where no buffer puts the macro far enough
# behind the tree net above it. Each feed is {cell beside the driver, cell
# at the macro}, 0 for none.
set macro_branch_feeds {
  {0 0} {sg13g2_buf_4 0} {sg13g2_buf_8 0} {sg13g2_buf_16 0}
  {0 sg13g2_buf_1} {0 sg13g2_buf_2} {0 sg13g2_buf_4}
  {0 sg13g2_dlygate4sd1_1} {0 sg13g2_dlygate4sd2_1} {0 sg13g2_dlygate4sd3_1}
}

# On a net that several branches share, each branch starts with a buffer of
# its own beside the net's driver, so that the net carries short stubs and
# tuning one branch leaves the others' leads as they were.
set macro_branch_shared_feeds {}
foreach driver {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  foreach at_macro {0 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    lappend macro_branch_shared_feeds [list $driver $at_macro]
  }
}

# Nets that a branch may hang on besides those above its leaf (or, with
# sources_only, in their place), and those among them that several branches
# share; a flow that plans its tree sets them.
set macro_branch_sources {}
set macro_branch_sources_only 0
set macro_branch_sources_shared {}

# feed_cell: the branch's cell of one kind, made, changed or taken out; it
# returns the net that the next cell takes as its input.
proc feed_cell {stem kind cell location input} {
  set block [ord::get_db_block]
  if {$cell eq "0"} {
    set inst [$block findInst ${stem}_$kind]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    return $input
  }
  set output [$block findNet ${stem}_${kind}_net]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${stem}_${kind}_net]
    $output setSigType CLOCK
  }
  branch_cell ${stem}_$kind [[ord::get_db] findMaster $cell] $location $input $output X
  return $output
}

proc set_branch {stem net parity size feed location output} {
  lassign $feed at_driver at_macro
  set input [feed_cell $stem feed $at_driver [net_location $net] $net]
  set input [feed_cell $stem delay $at_macro $location $input]
  set family [expr {$parity ? "sg13g2_inv" : "sg13g2_buf"}]
  set pin [expr {$parity ? "Y" : "X"}]
  return [branch_cell ${stem}_clock [[ord::get_db] findMaster ${family}_$size] $location $input $output $pin]
}

proc tune_macro_branch {macro scene low high {strict 1}} {
  set block [ord::get_db_block]
  set inst [$block findInst $macro]
  set stem [string map {. _} $macro]
  set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
  set leaf [[lindex $pins 1] getNet]
  set old [[lindex $pins 0] getNet]
  set old_name [$old getName]
  set location [[[$leaf getFirstOutput] getInst] getLocation]

  # A leaf that clocks registers as well may feed the branch itself.
  set candidates [tree_above $leaf]
  if {[llength [$leaf getITerms]] > 3 || $old ne $leaf} {
    set candidates [linsert $candidates 0 [list $leaf 0]]
  }
  set names [lmap candidate $candidates {list [[lindex $candidate 0] getName] [lindex $candidate 1]}]

  # Nets of the clock's own polarity that any branch may hang on besides
  # those above its leaf, or in their place, such as the roots of a planned
  # tree.
  if {[info exists ::macro_branch_sources]} {
    if {$::macro_branch_sources_only} {
      set names {}
    }
    foreach name $::macro_branch_sources {
      if {[lsearch -exact -index 0 $names $name] < 0} {
        lappend names [list $name 0]
      }
    }
  }

  # The tree cells that fed only the macro go before the trials, so that
  # their loads are not counted against the fanout limit.
  set output [odb::dbNet_create $block ${stem}_clock_net]
  $output setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  remove_dead_drivers $leaf
  if {$old ne $leaf && [$block findNet $old_name] ne "NULL"} {
    remove_dead_drivers $old
  }

  # The old leaf stood at the pins, over the macro: the branch is legalised
  # once, and every trial stands where the repairs will find it, so that the
  # lead does not shrink when the cell moves off the macro.
  # The first candidate net that still stands carries the probe: the leaf
  # itself may have gone with its drivers.
  set standing {}
  foreach pair $names {
    if {[$block findNet [lindex $pair 0]] ne "NULL"} {
      lappend standing $pair
    }
  }
  if {![llength $standing]} {
    error "clocks: no net above $macro stands"
  }
  set probe [set_branch $stem [$block findNet [lindex $standing 0 0]] [lindex $standing 0 1] 4 {0 0} $location $output]
  detailed_placement
  set location [$probe getLocation]
  dict set ::macro_branch_names $macro $names
  return [search_macro_branch $macro $names $location $output $scene $low $high $strict]
}

# Branches that share a net load one another, so each is tuned again once
# all stand, on the nets that its first tuning had.
proc retune_macro_branch {macro scene low high {strict 1}} {
  set block [ord::get_db_block]
  set stem [string map {. _} $macro]
  set output [$block findNet ${stem}_clock_net]
  set driver [$block findInst ${stem}_clock]
  if {$output eq "NULL" || $driver eq "NULL"} {
    error "clocks: $macro has no branch to tune again"
  }
  return [search_macro_branch $macro [dict get $::macro_branch_names $macro] [$driver getLocation] $output \
    $scene $low $high $strict]
}

# Tries every net, feed and size, and keeps the branch whose lead lies
# nearest the middle of the window.
proc search_macro_branch {macro names location output scene low high strict} {
  set block [ord::get_db_block]
  set stem [string map {. _} $macro]
  set target [expr {($low + $high) / 2.0}]
  set best ""
  foreach pair $names {
    lassign $pair name parity
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_loads $net ${stem}] >= 8} {
      continue
    }
    # The clock pin's own net and a shared net take no long wire: only a
    # buffer beside their driver may feed a branch from them.
    set feeds $::macro_branch_feeds
    if {[$net getFirstOutput] eq "NULL" || [lsearch -exact $::macro_branch_sources_shared $name] >= 0} {
      set feeds $::macro_branch_shared_feeds
    }
    foreach feed $feeds {
      foreach size {1 2 4 8 16} {
        set_branch $stem $net $parity $size $feed $location $output
        estimate_parasitics -placement
        set lead [macro_lead $macro $scene]
        set miss [expr {abs($lead - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $lead $name $parity $size $feed]
        }
      }
    }
  }
  if {$best eq ""} {
    error "clocks: every net above $macro already drives 8 loads"
  }
  lassign $best miss lead name parity size feed
  set driver [set_branch $stem [$block findNet $name] $parity $size $feed $location $output]
  estimate_parasitics -placement
  set lead [macro_lead $macro $scene]
  lassign $feed at_driver at_macro
  set fed {}
  if {$at_driver ne "0"} {
    lappend fed "$at_driver at the driver"
  }
  if {$at_macro ne "0"} {
    lappend fed "$at_macro at the macro"
  }
  puts [format "clocks: %s on %s (%s%s) from %s, %.3f ns ahead of its capture registers at %s" \
    $macro [$driver getName] [[$driver getMaster] getName] \
    [expr {[llength $fed] ? ", fed by [join $fed { and }]" : ""}] $name $lead $scene]
  if {$strict && ($lead < $low || $lead > $high)} {
    error "clocks: no branch puts $macro between $low and $high ns ahead at $scene"
  }
  return $lead
}

# Loads of a net other than the cells of the named branch; the kit allows
# 8 a driver, clock nets too.
proc net_loads {net stem} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ${stem}_* [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}

# Takes out the tree cells that drive nothing once a macro branch has left
# them.
proc remove_dead_drivers {net} {
  while {[llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# REPORT
proc report_clock_tree {path scenes macros} {
  set registers [register_clock_pins]
  set channel [open $path w]
  puts $channel [format "%-8s %8s %8s %8s %8s   %s" scene min mean max skew "registers, ns from the clock pin"]
  foreach scene $scenes {
    set values [arrivals $registers $scene]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $channel [format "%-8s %8.3f %8.3f %8.3f %8.3f   %d registers" $scene $low [mean $values] $high \
      [expr {$high - $low}] [llength $values]]
  }
  puts $channel ""
  puts $channel [format "%-28s %-8s %8s %8s %8s" macro scene clock capture lead]
  foreach macro $macros {
    set capture [capture_clock_pins $macro]
    foreach scene $scenes {
      set macro_pin [tcl::mathfunc::max {*}[arrivals [get_pins $macro/*_CLK] $scene]]
      set capture_mean [mean [arrivals $capture $scene]]
      puts $channel [format "%-28s %-8s %8.3f %8.3f %8.3f   %d capture registers" $macro $scene $macro_pin \
        $capture_mean [expr {$capture_mean - $macro_pin}] [llength $capture]]
    }
  }
  puts $channel ""
  close $channel
  sta::redirect_file_append_begin $path
  report_clock_latency
  report_clock_skew
  sta::redirect_file_end
}
