source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
source [file join [file dirname [info script]] .. common clocks.tcl]
source [file join [file dirname [info script]] .. common modes.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]
source [file join [file dirname [info script]] .. common reset_tree.tcl]

set build $::env(PAIR_DIR)
file mkdir $build/reports $build/views
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_libs {slow fast}
read_db $build/4_route.odb
set_kit_rc

# DATABASE AND NETLIST
# Fill cells have no function and stay out of the netlist. Sign-off's LVS
# reads the database, so the netlist needs no supply pins.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_masters $build/final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $build/final_nominal.spef
write_corner_spefs $build/final_nominal.spef $build/views/ec_pair {slow fast typ}

# TIMING
# The SDC picks its reference register from the extracted tree.
read_spef $build/final_nominal.spef
read_block_modes $::env(PAIR_SDC) $::env(PAIR_SHIFT_SDC) $::env(PAIR_CAPTURE_SDC)
read_corner_spefs $build/views/ec_pair
file delete $build/final_nominal.spef
report_scene_slacks $build/reports/final_timing.txt "ec_pair, final, extracted"
report_block_setup $build/reports/final_setup.txt "ec_pair, final, extracted" [block_macros]
report_clock_tree $build/reports/final_clocks.txt {slow fast} [block_macros]
reset_tree_report $build/reports/final_reset_tree.txt pair
