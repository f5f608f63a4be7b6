source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common extraction.tcl]

set build $::env(PAIR_DIR)
file mkdir $build/views

# LAYOUT
# The kit's wire values are left out on purpose. They set 2 ohm on each cut
# layer, a tenth of the technology LEF's, and sign-off extracts with the LEF's.
read_kit_lefs
read_def $build/final.def

# PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $build/final_nominal.spef
write_corner_spefs $build/final_nominal.spef $build/views/ec_pair {slow fast typ}
file delete $build/final_nominal.spef
