source [file join [file dirname [info script]] stage.tcl]

set results $::env(TOP_DIR)
set reports $results/reports
file mkdir $reports
open_stage $results/3_cts.odb 1
open_summary $reports/route.rpt

# LAYERS
# Over the partitions only TopMetal2 is free, since their abstract closes
# TopMetal1, which carries their supply pins. Metal2 is kept
# light for the cells' pins and Metal3 half full, which routes in a fraction
# of the time of an even adjustment.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15

# PARTITION ANTENNAS
# The partition's abstract states no antenna values, so a net into it or out
# of it can break the rule in the merged GDS while the router's check passes.
# Each partition input gets a diode beside its pin, and each top gate that a
# partition drives gets one beside its input.
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set name "pair_diode_[incr ::diodes]"
  set inst [odb::dbInst_create $::block $::diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {$x - [$::diode getWidth] / 2}] [expr {$y - [$::diode getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set row [dbu 3.78]
foreach p {0 1 2 3} {
  set pair [$block findInst u_pair$p]
  set pair_box [$pair getBBox]
  foreach iterm [$pair getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [centre $iterm] x y
      set y [expr {[$pair_box yMin] > 0 ? $y - 2 * $row : $y + 2 * $row}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [centre [$load getInst]] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
note "partition antenna diodes: $diodes"
global_connect
detailed_placement
check_placement
step_done "antenna diodes"

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
note_slack "global route"
step_done "global route"

# CLOCK BALANCE ON GLOBAL ROUTES
# The tree was balanced on placement estimates, which price the long
# branches to the partitions' gates higher than their routes turn out. The
# top's registers are evened out against the partitions', and clk_mgmt
# against clk_sym in shift, again on the routes. clk_mgmt is left 0.2 ns
# early, the largest error seen against the extracted routes, and is
# completed there.
set free_net [[[branch_buffer clk_sym_free] findITerm X] getNet]
set datapath_net [[[$block findInst u_gate_datapath.u_gate] findITerm GCLK] getNet]
set pair_pins {}
foreach p {0 1 2 3} {
  lappend pair_pins [[$block findInst u_pair$p] findITerm clk]
}
set balance [dict create top [concat [register_sinks $free_net] [register_sinks $datapath_net]] pairs $pair_pins]
set balance_stage global_route
pair_insertion_here
note "top against partitions: [balance_top_and_pairs] delay cells"
note "clk_mgmt against clk_sym in shift: [balance_shift 0.2] delay cells"
foreach group {top pairs mgmt} {
  note "after balancing, $group: [times_text [group_times $group]] ns"
}
step_done "clock balance"

# CAPTURE
read_capture_mode
estimate_parasitics -global_routing
note_slack "global route, capture" {capture_slow capture_fast}
report_checks -path_delay min -scenes capture_fast -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/groute_capture_hold.rpt

# TIMING AT GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.05

# SHIFT HOLD
# In shift the functional inputs still reach the edge registers' D pins,
# with their budgets at clk_scan's mean arrival, and these registers are
# clocked ahead of that mean. Hold is repaired under the shift constraints,
# read over the functional ones, which are then read again and clk_scan
# removed.
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
note_slack "global route, shift"
repair_timing -hold -hold_margin 0.08
read_sdc $::env(TOP_SDC)
delete_clock [get_clocks clk_scan]
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 0.03
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
note_slack "global route repaired"
note_slack "global route repaired, capture" {capture_slow capture_fast}
step_done "repair at global route"

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement
note "antenna nets after repair: [check_antennas]"
step_done "antenna repair"

# DETAILED ROUTE
proc route_again {} {
  detailed_route -output_drc $::reports/route_drc.rpt -or_seed 1 \
    -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 -verbose 1
}
route_again
step_done "detailed route"

# BALANCE AND HOLD ON EXTRACTED ROUTES
# Global routes put single clock stages up to 0.2 ns off the extracted wires,
# as much as the balance is worth and more than the hold margins. Both are
# made again on the extracted routes, each change routed at once.
set balance_stage detailed_route
read_routed_parasitics
pair_insertion_here
note "top against partitions: [balance_top_and_pairs] delay cells"
note "clk_mgmt against clk_sym in shift: [balance_shift] delay cells"
foreach group {top pairs mgmt} {
  note "after balancing, $group: [times_text [group_times $group]] ns"
}

global_route -start_incremental
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
note_slack "extracted, shift"
repair_timing -hold -hold_margin 0.05
note_slack "extracted, shift repaired"
note_slack "extracted, capture repaired" {capture_slow capture_fast}
read_sdc $::env(TOP_SDC)
delete_clock [get_clocks clk_scan]
set_propagated_clock [all_clocks]
note_slack "extracted"
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental
route_again
read_routed_parasitics
note_slack "extracted, repaired"
note_slack "extracted, repaired, capture" {capture_slow capture_fast}
step_done "balance and hold on extracted routes"

# FILL
# Plain fill only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
step_done "fill"

# CHECKS
drt::check_drc -output_file $reports/route_drc_final.rpt
set violations 0
set channel [open $reports/route_drc_final.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $channel
note "router violations after fill: $violations"
note "antenna nets: [check_antennas -report_file $reports/antenna.rpt]"
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

write_db $results/4_route.odb
write_def $results/4_route.def
close_summary
