set results $::env(TOP_DIR)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
file mkdir [file dirname $::env(VIEW_OUT)]
set_thread_count $::env(THREADS)

# ONE CORNER
# With several corners loaded, every view would get the slow corner's
# clock-to-output, so this session holds the cells and the partition's view
# of its own corner only.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/final.odb

# TIMING RULE
# The views are written under the sign-off timer's rule for gates whose
# inputs carry one signal, which the router's own setting gives (see
# doc/integration.rst, Block views).
set rule $::env(VIEW_SESSION_TCL)
if {$rule eq "" || ![file readable $rule]} {
  error "the views' timing rule VIEW_SESSION_TCL is missing: '$rule'"
}
source $rule

# CONSTRAINTS
# A driving cell on the inputs would be counted into every arc of the view,
# so the SDC leaves it out under SDC_NO_DRIVERS.
set ::env(SDC_NO_DRIVERS) 1
set channel [open $sdc]
set text [read $channel]
close $channel
if {[string match *set_driving_cell* $text] && ![string match *SDC_NO_DRIVERS* $text]} {
  error "$sdc sets a driving cell that SDC_NO_DRIVERS does not remove"
}
source $::env(RC_TCL)
read_spef $results/final_$corner.spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The writer puts the SDC's derates into the checks but not into the
# clock-to-output arcs, which scripts/view_derate.py scales afterwards.
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name greengage_ec $::env(VIEW_OUT)
