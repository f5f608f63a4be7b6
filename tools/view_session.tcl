# Timing rule of the router's sessions that write the block views, sourced by
# flow/pair/views.tcl and flow/top/views.tcl once the design is read.
#
# laypnr times the inputs of a gate that carry one signal (a net and its
# complement on one cell, such as A1 and B2 of an sg13g2_a22oi_1) as switching
# together, and takes a term off the Liberty table's delay and slew for it
# (report_dcalc: "Inputs that switch together"). The sign-off timer times each
# input on its own. With set_joint_inputs 0 the views take the sign-off
# timer's rule, so a view asks no more hold of a port than the routed block
# needs there.
set_joint_inputs 0
