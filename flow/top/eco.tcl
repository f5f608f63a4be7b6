source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common routing.tcl]

set results $::env(ECO_DIR)
set reports $results/reports
file mkdir $reports
open_stage $::env(ECO_START) 1
open_summary $reports/eco.rpt
set max_fanout 8                 ;# the kit's fanout limit, also on the trees

# QUERIES
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "[$inst getName] is a $master, where $pattern was expected"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A register found by the net of its output, which keeps the RTL's name.
proc register {name} {
  return [expect_master [driver_of [net_named $name]] sg13g2_sdfrbpq_*]
}

# The net behind hold and repair buffers.
proc source_net {net} {
  set inst [driver_of $net]
  while {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    set net [pin_net $inst A]
    set inst [driver_of $net]
  }
  return $net
}

proc other_input {inst net} {
  set found {}
  foreach other [input_nets $inst] {
    if {$other ne $net} {
      lappend found $other
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] has no single input beside [$net getName]"
  }
  return [lindex $found 0]
}

# The partner of a net in its product term of an a22oi (A1 with A2, B1 with B2).
proc term_partner {inst net} {
  foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
    if {[pin_net $inst $first] eq $net} {
      return [pin_net $inst $second]
    }
  }
  error "[$net getName] is no input of [$inst getName]"
}

# A held register of the form D = value & load | Q & !load: an a22oi behind
# an inverter, the hold term on B1.
proc hold_mux {register_net} {
  set flop [register $register_net]
  set inverter [expect_master [driver_of [pin_net $flop D]] sg13g2_inv_*]
  set mux [expect_master [driver_of [pin_net $inverter A]] sg13g2_a22oi_*]
  if {[pin_net $mux B1] ne [pin_net $flop Q]} {
    error "$register_net: the hold term is not on B1 of [$mux getName]"
  }
  return $mux
}

# CUT POINTS ON THE READ PATH
# The value pins of held_rdata[8] (ID) and held_rdata[14] (STATUS) take the
# new terms.
set id_pin [[hold_mux u_cfg_regs.held_rdata\[8\]] findITerm A1]
set status_pin [[hold_mux u_cfg_regs.held_rdata\[14\]] findITerm A1]
set id_value [$id_pin getNet]
set status_value [$status_pin getNet]

# ID READ SELECT
# ID's constant ones, bit 19 among them, are its read select ORed into the
# value: D = !((!Q | load) & !((select | coefficient) & load)).
set flop [register u_cfg_regs.held_rdata\[19\]]
set outer [expect_master [driver_of [pin_net $flop D]] sg13g2_o21ai_*]
set inner [expect_master [driver_of [pin_net $outer B1]] sg13g2_o21ai_*]
set id_select [pin_net $inner A1]
expect_master [driver_of $id_select] sg13g2_and3_*

# STATUS READ SELECT
# illegal_seen[3] reaches the value of held_rdata[3] through a nand2 with the
# STATUS read select.
set illegal_seen [net_named u_symbol_dist.illegal_seen\[3\]]
set status_select ""
foreach net [input_nets [driver_of [pin_net [hold_mux u_cfg_regs.held_rdata\[3\]] A1]]] {
  set gate [driver_of $net]
  if {[string match sg13g2_nand2_* [[$gate getMaster] getName]] && $illegal_seen in [input_nets $gate]} {
    set status_select [other_input $gate $illegal_seen]
  }
}
if {$status_select eq ""} {
  error "no STATUS read select beside illegal_seen\[3\]"
}

# REFUSED LOAD
# held_status[1] (the REFUSED bit) is D = !(hold_n & load_n): hold_n reads its
# own Q, and load_n is low exactly when the held response loads REFUSED.
set flop [register u_cfg_regs.held_status\[1\]]
set gate [expect_master [driver_of [source_net [pin_net $flop D]]] sg13g2_nand2_*]
set refused_load_n ""
foreach net [input_nets $gate] {
  if {[pin_net $flop Q] ni [input_nets [driver_of $net]]} {
    set refused_load_n $net
  }
}
if {$refused_load_n eq ""} {
  error "no REFUSED load term at held_status\[1\]"
}
expect_master [driver_of $refused_load_n] sg13g2_a22oi_*

# STATUS WRITE
# illegal_seen[3] keeps its value while clear_n = !(STATUS write & data[3])
# is high, so the nand2 behind clear_n takes the STATUS write select.
set flop [register u_symbol_dist.illegal_seen\[3\]]
set inverter [expect_master [driver_of [pin_net $flop D]] sg13g2_inv_*]
set mux [expect_master [driver_of [pin_net $inverter A]] sg13g2_a22oi_*]
set clear_gate [expect_master [driver_of [term_partner $mux [pin_net $flop Q]]] sg13g2_nand2_*]
set data3 [net_named u_cfg_packet.held_data\[3\]]
set status_write ""
foreach net [input_nets $clear_gate] {
  if {[source_net $net] ne $data3} {
    set status_write $net
  }
}
expect_master [driver_of $status_write] sg13g2_and3_*
set data14 [net_named u_cfg_packet.held_data\[14\]]

foreach {label net} [list "ID value" $id_value "STATUS[14] value" $status_value "ID read select" $id_select \
    "STATUS read select" $status_select "REFUSED load_n" $refused_load_n "STATUS write" $status_write \
    "write data[14]" $data14] {
  note "$label: net [$net getName], driven by [[driver_of $net] getName]"
}

# SPARE GROUP
# The group nearest the cells that the change joins, by the spare list of the
# placement.
set channel [open $::env(ECO_SPARES)]
set spares [dict create]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  lassign [split $line \t] name master group
  dict lappend spares $group $name
}
close $channel

set joined [list [$id_pin getInst] [$status_pin getInst] [driver_of $id_select] [driver_of $status_select] \
  [driver_of $refused_load_n] [driver_of $status_write] [driver_of $data14]]
set sum_x 0
set sum_y 0
foreach inst $joined {
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set target_x [expr {$sum_x / [llength $joined]}]
set target_y [expr {$sum_y / [llength $joined]}]

set best ""
dict for {group names} $spares {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [centre [$block findInst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set distance [expr {hypot($sum_x / [llength $names] - $target_x, $sum_y / [llength $names] - $target_y)}]
  note [format "spare group %s: %.0f um from the joined cells" $group [microns $distance]]
  if {$best eq "" || $distance < $best_distance} {
    set best $group
    set best_distance $distance
  }
}
note "spare group used: $best"

proc spare {kind} {
  set name [format spare_%02d_%s $::best $kind]
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $name ni [dict get $::spares $::best]} {
    error "$name is not on the spare list"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "$name already drives [[$iterm getNet] getName]"
    }
  }
  return $inst
}

set flag [spare flop0]
set clock_buffer [spare buf0]
set one [spare inv0]
set status_inverter [spare inv1]
set id_mux [spare mux20]
set clear_nand [spare nand20]
set keep_nand [spare nand21]
set next_gate [spare oai210]
set status_gate [spare aoi210]

# CLOCK
# The flag gets its own leaf, the group's buf_2, fed from the net one level
# above the configuration registers' leaves that is nearest and still has
# fanout room. A leaf itself would take a long wire at its full load, and a
# branch of the partitions' tree comes about 0.4 ns early.
set root [pin_net [$block findInst u_clock_mux_sym.u_mux] X]
set tree_nets [list $root]
set leaves {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend tree_nets [[$inst getFirstOutput] getNet]
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" && $net ni $leaves} {
      lappend leaves $net
    }
  }
}
set above {}
foreach leaf $leaves {
  set driver [driver_of $leaf]
  set configuration 0
  foreach iterm [$leaf getITerms] {
    if {[string match u_cfg_regs.* [[$iterm getInst] getName]]} {
      set configuration 1
    }
  }
  if {$configuration && [is_repeater $driver]} {
    set net [pin_net $driver A]
    if {$net ni $above} {
      lappend above $net
    }
  }
}
lassign [centre $clock_buffer] buffer_x buffer_y
set clock_net ""
foreach net $above {
  if {[load_count $net] >= $max_fanout} {
    continue
  }
  lassign [centre [driver_of $net]] x y
  set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
  if {$clock_net eq "" || $distance < $clock_distance} {
    set clock_net $net
    set clock_distance $distance
  }
}
if {$clock_net eq ""} {
  error "no clk_sym net above the leaves has fanout room"
}
note [format "clock: [$clock_net getName] (%d loads), driver %.0f um from the group's buffer" \
  [load_count $clock_net] [microns $clock_distance]]

# RESET
# A leaf of the clk_sym reset tree with at most seven loads.
lassign [centre $flag] flag_x flag_y
set reset_net ""
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match reset_sym_level* [[$driver getInst] getName]]} {
    continue
  }
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr sinks
    } else {
      incr buffers
    }
  }
  if {$sinks == 0 || $buffers > 0 || [load_count $net] >= $max_fanout} {
    continue
  }
  lassign [centre [$driver getInst]] x y
  set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
  if {$reset_net eq "" || $distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}
if {$reset_net eq ""} {
  error "no leaf of the clk_sym reset tree has fanout room"
}
note [format "reset: [$reset_net getName] (%d loads), driver %.0f um from the flag" \
  [load_count $reset_net] [microns $reset_distance]]

# SCAN
# The flag goes into the link between two neighbouring scan flops of the
# clk_sym tree: the chain gets one flop longer. Its scan enable comes from the
# second flop's enable net, or the nearest one with room.
proc is_scan_flop {inst} {
  return [expr {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![is_spare $inst]}]
}

# A synchronizer's stage keeps its single load.
proc is_synchronizer {inst} {
  return [regexp {(^|\.)(u_rst_\w+|u_\w+_sync)\.} [$inst getName]]
}

set link ""
foreach leaf $leaves {
  foreach iterm [$leaf getITerms] {
    set later [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![is_scan_flop $later]} {
      continue
    }
    set scan_net [pin_net $later SCD]
    set earlier [driver_of $scan_net]
    if {![is_scan_flop $earlier] || [pin_net $earlier CLK] ni $leaves || [is_synchronizer $earlier]
        || [is_synchronizer $later]} {
      continue
    }
    lassign [centre $earlier] x0 y0
    lassign [centre $later] x1 y1
    set distance [expr {abs($x0 - $flag_x) + abs($y0 - $flag_y) + abs($x1 - $flag_x) + abs($y1 - $flag_y)}]
    if {$link eq "" || $distance < $link_distance} {
      set link [list $earlier $later]
      set link_distance $distance
    }
  }
}
if {$link eq ""} {
  error "no link between two clk_sym scan flops"
}
lassign $link earlier later
set scan_net [pin_net $later SCD]
set enable_net [pin_net $later SCE]
if {[load_count $enable_net] >= $max_fanout} {
  set enable_net ""
  foreach net [$block getNets] {
    set enables 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan_flop [$iterm getInst]]} {
        incr enables
      }
    }
    if {$enables == 0 || [load_count $net] >= $max_fanout} {
      continue
    }
    lassign [centre [driver_of $net]] x y
    set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
    if {$enable_net eq "" || $distance < $enable_distance} {
      set enable_net $net
      set enable_distance $distance
    }
  }
}
note "scan: [$earlier getName] -> flag -> [$later getName], enable [$enable_net getName]"

# EDITS
# Dont_touch is lifted only where a connection changes, and given back to the
# clock, reset and tie nets afterwards. Every net whose pins change loses its
# wires and is routed again.
set touched_nets {}
set kept_nets {}

proc touch_net {net} {
  if {$net in $::touched_nets} {
    return
  }
  lappend ::touched_nets $net
  if {[$net isDoNotTouch]} {
    lappend ::kept_nets $net
    $net setDoNotTouch 0
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch_net $net
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch_net $old
    $iterm disconnect
  }
  touch_net $net
  $iterm connect $net
}

foreach inst [list $flag $clock_buffer $one $status_inverter $id_mux $clear_nand $keep_nand $next_gate $status_gate] {
  $inst setDoNotTouch 0
}

# ID: the mux passes a constant one while ID is read. The spare inverter's
# input stays on its tie-low net.
set one_net [new_net eco_id_one]
join_pin $one Y $one_net
set id_next [new_net eco_id_value]
join_pin $id_mux A0 $id_value
join_pin $id_mux A1 $one_net
join_pin $id_mux S $id_select
join_pin $id_mux X $id_next
$id_pin disconnect
join_pin [$id_pin getInst] A1 $id_next

# FLAG: next = set | flag & !clear, set being !refused_load_n. The o21ai's A2
# stays on its tie-low net, which makes it a nand2.
set flag_net [new_net eco_refused_seen]
set clear_n [new_net eco_clear_n]
set keep_n [new_net eco_keep_n]
set flag_next [new_net eco_refused_next]
set flag_clock [new_net eco_refused_clock]
join_pin $clear_nand A $status_write
join_pin $clear_nand B $data14
join_pin $clear_nand Y $clear_n
join_pin $keep_nand A $flag_net
join_pin $keep_nand B $clear_n
join_pin $keep_nand Y $keep_n
join_pin $next_gate A1 $refused_load_n
join_pin $next_gate B1 $keep_n
join_pin $next_gate Y $flag_next
join_pin $clock_buffer A $clock_net
join_pin $clock_buffer X $flag_clock
join_pin $flag D $flag_next
join_pin $flag CLK $flag_clock
join_pin $flag RESET_B $reset_net
join_pin $flag Q $flag_net

# SCAN LINK
join_pin $flag SCD $scan_net
join_pin $flag SCE $enable_net
join_pin $later SCD $flag_net

# STATUS[14]: the value ORs in the flag while STATUS is read.
set status_n [new_net eco_status_n]
set status_next [new_net eco_status_value]
join_pin $status_gate A1 $status_select
join_pin $status_gate A2 $flag_net
join_pin $status_gate B1 $status_value
join_pin $status_gate Y $status_n
join_pin $status_inverter A $status_n
join_pin $status_inverter Y $status_next
$status_pin disconnect
join_pin [$status_pin getInst] A1 $status_next

foreach net $kept_nets {
  $net setDoNotTouch 1
}
step_done "edits"

# USED SPARES
set channel [open $results/spares_used.tsv w]
puts $channel "instance\tmaster\tgroup\tfunction\tconnections"
foreach {inst function} [list $flag "STATUS\[14\] refused seen" $clock_buffer "the flag's clock leaf" \
    $one "constant one" $id_mux "ID\[8\] read value" $clear_nand "STATUS write of data bit 14" \
    $keep_nand "flag held unless cleared" $next_gate "flag next state" $status_gate "STATUS\[14\] read term" \
    $status_inverter "STATUS\[14\] read value"] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t$best\t$function\t[join [lsort $pins] { }]"
}
close $channel
note "used spares: 9 of the group's 11 gates, listed in $results/spares_used.tsv"

# ROUTING
# Touched nets lose their wires and are routed again below TopMetal1, whose
# grid and over-partition wires stay as release 1.1 has them.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
note "nets routed again: [llength $touched_nets]"
step_done "global route"

detailed_route -output_drc $reports/eco_drc.rpt -or_seed 1 \
  -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 -verbose 1
step_done "detailed route"

drt::check_drc -output_file $reports/eco_drc_final.rpt
note "router violations: [drc_markers $reports/eco_drc_final.rpt]"
note "antenna nets: [check_antennas -report_file $reports/eco_antenna.rpt]"

# TIMING OF THE NEW PATHS
read_routed_parasitics
note_slack "eco"
foreach net [list $id_next $status_next $flag_next $flag_net] {
  report_checks -path_delay max -through [get_nets [$net getName]] -scenes slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $reports/eco_paths.rpt
  report_checks -path_delay min -through [get_nets [$net getName]] -scenes fast -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $reports/eco_paths.rpt
}
step_done "timing"

# The final stage of the release reads the routed database by this name.
write_db $results/4_route.odb
close_summary
