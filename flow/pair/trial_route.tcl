# TRIAL GLOBAL ROUTE
# Global routing of the placed partition with the layer adjustments of the
# routing stage, before the clock tree, to judge the floorplan's channels and
# corridors. Writes the overflow and wire length, the congestion report and
# the placed DEF for the picture.
source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common routing.tcl]

set build $::env(PAIR_DIR)
set out $::env(PAIR_TRIAL_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_libs slow
read_db $build/2_place.odb
set_kit_rc

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The report is written only where a gcell edge is short of tracks.
close [open $out/congestion.rpt w]
global_route -congestion_report_file $out/congestion.rpt -verbose -allow_congestion
sta::redirect_file_begin $out/wire_length.txt
report_wire_length -summary -global_route
sta::redirect_file_end
write_guides $out/route.guide
