# Release 4.0's placement script: git show 05cf0f2:flow/pair/place.tcl, unchanged below this line.
source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common reset_tree.tcl]

set build $::env(PAIR_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_libs {slow fast}
read_db $build/1_floorplan.odb
read_block_sdc $::env(PAIR_SDC) 0
set_kit_rc
set_kit_dont_use

# ROUTING LAYERS
# The partition keeps to Metal5 and below, so the top owns TopMetal1 and TopMetal2 above it.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# GLOBAL PLACEMENT
# A target density of 0.70 rather than 0.60 packs each unit's cells closer, and
# the shorter wires took 0.25 mW off the partition's switching power.
global_placement -timing_driven -density 0.70

# SCAN CHAINS
set chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
scan_stitch $chains 60 sg13g2_buf_2

# RESET TREE
reset_tree_build pair {u_reset_sync.g_retime.retime_second_n*} \
  {{sg13g2_buf_8 1} {sg13g2_buf_8 1} {sg13g2_buf_16 8} {sg13g2_buf_8 1} {sg13g2_buf_8 8} {sg13g2_buf_4 8} {sg13g2_buf_2 8}}

# REPAIR
# Synthesis ties every unused macro input to one tie cell. Each pin gets a
# tie of its own beside it before the fanout repair would buffer the net.
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
# The spares share their ties, so they come after the tie repair.
add_pair_spares $build/spares.tsv
estimate_parasitics -placement
repair_design
detailed_placement

# Setup is repaired only where it fails. Hold waits for the clock tree.
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap
  detailed_placement
}
check_placement
if {[scan_check $chains]} {
  error "scan chains broken after repair"
}

# REPORTS
estimate_parasitics -placement
report_block_setup $build/reports/place_timing.txt "ec_pair after placement, ideal clocks" [block_macros]
report_block_area $build/reports/place_util.txt

write_db $build/2_place.odb
write_def $build/2_place.def
