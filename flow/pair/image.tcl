source [file join [file dirname [info script]] .. common kit.tcl]

read_kit_lefs
read_def $::env(PAIR_IMAGE_DEF)

# The supply grid would hide the cells.
save_image -resolution 1.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PAIR_IMAGE)
