source [file join [file dirname [info script]] .. common extraction.tcl]

set results $::env(TOP_DIR)

# LAYOUT
# The kit's wire values are left out on purpose. They set 2 ohm on each cut
# layer, a tenth of the technology LEF's, and sign-off extracts with the LEF's.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAIR_LEF)
read_def $results/final.def

# PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final_nominal.spef
write_corner_spefs $results/final_nominal.spef $results/final {slow fast typ}
file delete $results/final_nominal.spef
