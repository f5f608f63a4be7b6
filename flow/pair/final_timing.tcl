source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
source [file join [file dirname [info script]] .. common clocks.tcl]
source [file join [file dirname [info script]] .. common modes.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]
source [file join [file dirname [info script]] .. common reset_tree.tcl]

set build $::env(PAIR_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_libs {slow fast}
read_db $build/final.odb
set_kit_rc

# PARASITICS
# The SDC picks its reference register from the extracted tree, so the
# nominal file is read before it and each corner's file after.
read_spef $build/views/ec_pair_typ.spef
read_block_modes $::env(PAIR_SDC) $::env(PAIR_SHIFT_SDC) $::env(PAIR_CAPTURE_SDC)
read_corner_spefs $build/views/ec_pair

# REPORTS
report_scene_slacks $build/reports/final_timing.txt "ec_pair, final, extracted"
report_block_setup $build/reports/final_setup.txt "ec_pair, final, extracted" [block_macros]
report_clock_tree $build/reports/final_clocks.txt {slow fast} [block_macros]
reset_tree_report $build/reports/final_reset_tree.txt pair
