source [file join [file dirname [info script]] .. common kit.tcl]

set build $::env(PAIR_DIR)
file mkdir $build/views

read_kit_lefs
read_db $::env(PAIR_VIEW_DB)

# Every layer in use is closed over the whole block, so the top routes only
# through the channels and joins the supply on the TopMetal1 pins.
write_abstract_lef -bloat_occupied_layers $build/views/ec_pair.lef
