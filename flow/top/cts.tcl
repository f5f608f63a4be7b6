source [file join [file dirname [info script]] stage.tcl]

set results $::env(TOP_DIR)
set reports $results/reports
file mkdir $reports
open_stage $results/2_place.odb 0
open_summary $reports/cts.rpt

# PARTITION VIEW
set pair_load [expr {max([pair_pin_load slow], [pair_pin_load fast])}]
lassign [pair_insertion slow 0.0] pair_min pair_max pair_source
note [format "partition clock pin: %.4f pF, insertion from its view (%s) %.3f to %.3f ns at slow for a sharp edge" \
  $pair_load $pair_source $pair_min $pair_max]

# PLACES
set strip_bottom 0
set strip_top [[$block getDieArea] yMax]
foreach p {0 1 2 3} {
  set box [[$block findInst u_pair$p] getBBox]
  if {$p < 2} {
    set strip_top [expr {min($strip_top, [$box yMin])}]
  } else {
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  }
}
set strip_centre [expr {($strip_bottom + $strip_top) / 2}]
set die_centre [expr {[[$block getDieArea] xMax] / 2}]

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc location {x y} {
  return [list [microns $x] [microns $y]]
}

# CLOCK MUX
# The mux stands beside the clk_sym port, so that the trunk starts at the
# west edge.
set port [$block findBTerm clk_sym]
lassign [centre $port] port_x port_y
set mux [$block findInst u_clock_mux_sym.u_mux]
place_at $mux [expr {$port_x + [dbu 4.0]}] $port_y
note "u_clock_mux_sym at [microns $port_x] [microns $port_y]"

set trunk_cell sg13g2_buf_16
set tree_cell sg13g2_buf_8

# SCAN CLOCK
# clk_scan runs from its port at the south edge up the channel to both
# muxes, and on to u_clock_mux_sym at the west edge. In these constraints it
# is a data net, which the repairs had buffered for a slew of 2.5 ns; in
# shift that edge would be the clock of every register. It is built again
# from buf_16 like the trunk: three up the channel, four along the strip.
proc repeaters_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      lappend found [$inst getName]
      set found [concat $found [repeaters_behind [[$inst getFirstOutput] getNet]]]
    }
  }
  return $found
}

set scan_port [$block findBTerm clk_scan]
set scan_net [$scan_port getNet]
set old_repeaters [repeaters_behind $scan_net]
if {[llength $old_repeaters]} {
  remove_buffers {*}$old_repeaters
}
set scan_net [$scan_port getNet]
lassign [centre $scan_port] scan_x scan_y
set scan_buffers {}
foreach step {0 1 2} {
  set y [expr {$scan_y + ($strip_bottom - $scan_y) * $step / 3 + [dbu 4.0]}]
  lappend scan_buffers [insert_buffer -net [$scan_net getName] -buffer_cell $trunk_cell \
    -location [location $scan_x $y] -buffer_name clk_scan_trunk -net_name clk_scan_trunk]
}
lassign [centre [$block findInst u_clock_mux_sym.u_mux]] mux_x mux_y
foreach step {1 2 3 4} {
  set x [expr {$scan_x + ($mux_x - $scan_x) * $step / 4}]
  lappend scan_buffers [insert_buffer -load_pins {u_clock_mux_sym.u_mux/A1} -buffer_cell $trunk_cell \
    -location [location $x $strip_centre] -buffer_name clk_scan_west -net_name clk_scan_west]
}
note "clk_scan: [llength $old_repeaters] repair buffers replaced by [llength $scan_buffers] buf_16"

# CLOCK GATES
# Each partition's gate stands in the row beside its clock pin.
set row [dbu 3.78]
foreach p {0 1 2 3} {
  set pin [[$block findInst u_pair$p] findITerm clk]
  lassign [centre $pin] x y
  set y [expr {$p < 2 ? $y - 2 * $row : $y + 2 * $row}]
  place_at [$block findInst u_gate_pair$p.u_gate] $x $y
}
set datapath_gate [$block findInst u_gate_datapath.u_gate]
place_at $datapath_gate $die_centre [expr {$strip_centre + $row}]

# TRUNK
# Four buf_16 carry the clock from the mux to the die centre, one every
# quarter of the way.
set trunk {}
set net [[$mux findITerm X] getNet]
foreach step {1 2 3 4} {
  set x [expr {$port_x + ($die_centre - $port_x) * $step / 4}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $trunk_cell \
    -location [location $x $strip_centre] -buffer_name clk_sym_trunk -net_name clk_sym_trunk]
  lappend trunk $buffer
}
set tap [[[lindex $trunk end] findITerm X] getNet]

# BRANCHES
# The tap at the centre feeds a buffer for each pair of partitions (west and
# east) and the top's own root, which splits into the datapath gate and the
# free-running root.
set pair_gate_pins {u_gate_pair0.u_gate/CLK u_gate_pair1.u_gate/CLK u_gate_pair2.u_gate/CLK u_gate_pair3.u_gate/CLK}
set top_loads {}
foreach pin [loads_of $tap] {
  if {$pin ni $pair_gate_pins} {
    lappend top_loads $pin
  }
}
set top_root [insert_buffer -load_pins $top_loads -buffer_cell $tree_cell \
  -location [location $die_centre $strip_centre] -buffer_name clk_sym_top -net_name clk_sym_top]

set pair_x(west) [lindex [centre [[$block findInst u_pair0] findITerm clk]] 0]
set pair_x(east) [lindex [centre [[$block findInst u_pair1] findITerm clk]] 0]
set pair_gates(west) {u_gate_pair0.u_gate/CLK u_gate_pair2.u_gate/CLK}
set pair_gates(east) {u_gate_pair1.u_gate/CLK u_gate_pair3.u_gate/CLK}
foreach side {west east} {
  set side_buffer($side) [insert_buffer -load_pins $pair_gates($side) -buffer_cell $tree_cell \
    -location [location $pair_x($side) $strip_centre] -buffer_name clk_sym_$side -net_name clk_sym_$side]
}

set top_net [[$top_root findITerm X] getNet]
set free_loads {}
foreach pin [loads_of $top_net] {
  if {$pin ne "u_gate_datapath.u_gate/CLK"} {
    lappend free_loads $pin
  }
}
set free_root [insert_buffer -load_pins $free_loads -buffer_cell $tree_cell \
  -location [location $die_centre [expr {$strip_centre - $row}]] -buffer_name clk_sym_free -net_name clk_sym_free]
set free_net [[$free_root findITerm X] getNet]
set datapath_net [[$datapath_gate findITerm GCLK] getNet]

# PARTITION PINS
# The gate alone leaves a slow edge at the pin, and the partition's insertion
# grows with that slew, so a buffer drives each pin. A view written before
# the partition's own tree puts the whole clock net's load on the pin, which
# needs a buf_16.
set pair_driver [expr {$pair_load > 0.3 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
set pair_drivers {}
foreach p {0 1 2 3} {
  set net [[[$block findInst u_gate_pair$p.u_gate] findITerm GCLK] getNet]
  lassign [centre [[$block findInst u_pair$p] findITerm clk]] x y
  set y [expr {$p < 2 ? $y - $row : $y + $row}]
  lappend pair_drivers [insert_buffer -net [$net getName] -buffer_cell $pair_driver \
    -location [location $x $y] -buffer_name clk_sym_pair$p -net_name clk_sym_pair$p]
}
note "partition pins: driven by $pair_driver"
detailed_placement
step_done "trunk and branches"

# LEAF TREES
# Trees are built on the free-running root, the datapath gate and the
# clk_mgmt mux only; the trunk and branches above stay as placed. Leaves take
# eight sinks at most for the kit's fanout limit. CTS_ARGS holds the tree
# builder's own bounds on skew and slew. Each tree's root is a buf_16: left
# to choose, the builder gave the datapath tree a buf_2 root into 73 fF, and
# its registers came 0.13 ns later than release 3.0's for the same sinks.
set mgmt_net [[[$block findInst u_clock_mux_mgmt.u_mux] findITerm X] getNet]
set leaf_nets [list [$free_net getName] [$datapath_net getName] [$mgmt_net getName]]
clock_tree_synthesis -clk_nets $leaf_nets \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -apply_ndr none {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
step_done "leaf trees"

# BALANCE
# The free-running and datapath branches are evened out first, then the top's
# root against the partitions, whose registers are late by their own
# insertion. clk_mgmt is evened out against clk_sym in shift on the global
# routes, since placement estimates put the long clk_scan wires too slow.
set free_sinks [register_sinks $free_net]
set datapath_sinks [register_sinks $datapath_net]
set pair_pins {}
foreach p {0 1 2 3} {
  lappend pair_pins [[$block findInst u_pair$p] findITerm clk]
}
set balance [dict create free $free_sinks datapath $datapath_sinks \
  top [concat $free_sinks $datapath_sinks] pairs $pair_pins]
pair_insertion_here

set free_times [group_times free]
set datapath_times [group_times datapath]
note "free [times_text $free_times], datapath [times_text $datapath_times] ns"
if {[mean_gap $datapath_times $free_times] > 0} {
  set added [delay_before [list [list [pin_name [$free_root findITerm A]]]] $datapath_times free clk_sym]
} else {
  set added [delay_before {{u_gate_datapath.u_gate/CLK}} $free_times datapath clk_sym]
}
note "free against datapath: $added delay cells"
note "top against partitions: [balance_top_and_pairs] delay cells"

detailed_placement
estimate_parasitics -placement
foreach group {free datapath top pairs} {
  note "after balancing, $group: [times_text [group_times $group]] ns"
}

# The built network stays as it is through the repairs.
foreach inst [concat $trunk [list $top_root $free_root $side_buffer(west) $side_buffer(east)] $pair_drivers $scan_buffers] {
  set_dont_touch [get_cells [$inst getName]]
}
step_done "balancing"

# REPAIR
# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
estimate_parasitics -placement
step_done "repair"

# REPORTS
dict for {scene figures} [report_clock_balance $reports/cts_clock.rpt] {
  note [format "clk_sym at %s: insertion %.3f ns, skew %.3f ns" $scene {*}$figures]
}
note_slack "after the tree"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes slow \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes fast \
  -fields {slew cap fanout} -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_cts -out_file $reports/cts_tree.rpt

write_db $results/3_cts.odb
write_def $results/3_cts.def
close_summary
