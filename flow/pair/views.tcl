source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]

set build $::env(PAIR_DIR)
set corner $::env(PAIR_CORNER)
file mkdir $build/views
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_libs $corner
read_db $::env(PAIR_VIEW_DB)

# TIMING RULE
# The views are written under the sign-off timer's rule for gates whose
# inputs carry one signal, which the router's own setting gives (see
# doc/integration.rst, Block views).
set rule $::env(VIEW_SESSION_TCL)
if {$rule eq "" || ![file readable $rule]} {
  error "the views' timing rule VIEW_SESSION_TCL is missing: '$rule'"
}
source $rule

# A driving cell on the inputs would be counted into every arc of the view,
# so the SDC leaves it out under SDC_NO_DRIVERS.
set ::env(SDC_NO_DRIVERS) 1
set channel [open $::env(PAIR_SDC)]
set text [read $channel]
close $channel
if {[string match *set_driving_cell* $text] && ![string match *SDC_NO_DRIVERS* $text]} {
  error "$::env(PAIR_SDC) sets a driving cell that SDC_NO_DRIVERS does not remove"
}

# PARASITICS
# The final stage leaves a SPEF for each corner, with the capacitance of
# its extraction corner.
set_kit_rc
if {$::env(PAIR_VIEW_SPEF) ne ""} {
  read_spef $::env(PAIR_VIEW_SPEF)_$corner.spef
} else {
  block_parasitics $::env(KIT_RCX_RULES)
}

# The SDC picks its reference register from these wires.
set tree [clock_tree_exists clk]
read_block_sdc $::env(PAIR_SDC) $tree
if {$tree} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ec_pair_$corner -cell_name ec_pair $build/views/ec_pair_$corner.lib
