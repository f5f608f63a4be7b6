source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
source [file join [file dirname [info script]] .. common modes.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]
source [file join [file dirname [info script]] .. common routing.tcl]
source [file join [file dirname [info script]] .. common ports.tcl]

set build $::env(PAIR_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_libs {slow fast}
read_db $build/3_cts.odb
set_kit_rc
set_kit_dont_use
estimate_parasitics -placement
read_block_modes $::env(PAIR_SDC) $::env(PAIR_SHIFT_SDC) $::env(PAIR_CAPTURE_SDC)

# LAYERS
# Signals and clocks stay on Metal2 to Metal5. TopMetal1 holds the supply
# pins and belongs to the top above it. The clock tree's nets above the
# registers' leaves keep to Metal4 and Metal5 (cts.tcl).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Metal2 carries most pin access, so the global router leaves part of it
# empty, which keeps the detailed router's work on it short. With the banked
# tables the outer banks' nets turn to the logic in corridors on Metal2 and
# Metal4, so Metal2 and Metal3 are held back by 0.4 (release 2.1: 0.65 and
# 0.5), which the trial global route needs for no overflow.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
# The router writes the report only where a gcell edge is short of tracks,
# so it is emptied first to leave no markers of an earlier run.
close [open $build/reports/route_congestion.rpt w]
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slacks $build/reports/groute_timing.txt "ec_pair after global routing, estimated wires"

# Hold into the SRAMs loses most of its margin from placement to global
# routes, so it is repaired here again with 0.1 ns in hand.
global_route -start_incremental
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap
}
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# DETAILED ROUTE
set route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
detailed_route -output_drc $build/reports/route_drc.rpt {*}$route_args -verbose 1

# The outer banks' nets run up to 700 um along their channel on Metal5, and
# the routed wires break the antenna ratio where the global routes did not,
# so diodes are added once more on the routed layout.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $build/reports/route_drc.rpt {*}$route_args -verbose 1
  incr antenna_rounds
}
puts "route: $antenna_rounds rounds of antenna repair after detailed routing"

# Extraction takes up to 0.08 ns more of hold at fast than the global
# routes showed. The nets of new hold cells are routed again.
set touched [repair_routed_hold $::env(KIT_RCX_RULES) $build/route 0.1 \
  [concat $route_args -output_drc $build/reports/route_drc.rpt]]
puts "route: $touched nets rerouted for hold"
report_block_area $build/reports/route_util.txt

# FILL
# Plain fill only: decap cells break the kit's M1.b rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# CHECKS
drt::check_drc -output_file $build/reports/route_drc_fill.rpt
set drc_count [drc_markers $build/reports/route_drc_fill.rpt]
set antenna_count [check_antennas -report_file $build/reports/route_antenna.rpt]
set chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
if {[scan_check $chains]} {
  error "scan chains broken after routing"
}
if {[llength [unbuffered_ports]]} {
  error "ports without a buffer after routing: [unbuffered_ports]"
}

# The database is saved before extraction, which drops the router's patches.
write_db $build/4_route.odb
write_def $build/4_route.def

# REPORTS
extract_corners $::env(KIT_RCX_RULES) $build/route
report_scene_slacks $build/reports/route_timing.txt "ec_pair after detailed routing, extracted"
set channel [open $build/reports/route_summary.txt w]
puts $channel "router violations after fill   $drc_count"
puts $channel "antenna violations             $antenna_count"
close $channel
sta::redirect_file_append_begin $build/reports/route_summary.txt
report_wire_length -summary
report_wire_length -summary -global_route
sta::redirect_file_end
