source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
source [file join [file dirname [info script]] .. common clocks.tcl]
source [file join [file dirname [info script]] .. common modes.tcl]
source [file join [file dirname [info script]] .. common ports.tcl]
source [file join [file dirname [info script]] .. common reset_tree.tcl]
source [file join [file dirname [info script]] .. common clock_plan.tcl]

set build $::env(PAIR_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_libs {slow fast}
read_db $build/2_place.odb
read_block_sdc $::env(PAIR_SDC) 0
set_kit_rc
set_kit_dont_use
# The tree's nets above the registers' leaves run on Metal4 and Metal5,
# whose resistance is a quarter of Metal2's (clock plan, below).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
estimate_parasitics -placement

# PORT BUFFERS
buffer_block_ports sg13g2_buf_2
# Hold repair would put a delay cell between a port and its buffer (rst_n,
# for removal in scan) or turn the buffer itself into one (coef_write, in
# the netlist of a planted fault). Every port net but the clock's, and its
# buffer, is kept as it is, so that delay goes behind the buffer.
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getName] in [clock_ports]} {
    continue
  }
  set net [$port getNet]
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
# The tree is built to the plan of the specification (section Clock,
# "Partition clock tree"), which gives each setting its reason. Every
# register is four cells from the clock pin: a free-running one behind a
# leaf, a tap, a branch and a root; a coefficient word's behind a leaf beside
# its gate, the gate, a branch and a root; the memory test's behind a leaf, a
# driver beside its gate, the gate and a root. The macro branches hang on a
# root of their own. Leaves and taps are then sized for the load that they
# drive.
set clock_plan [dict create \
  root sg13g2_buf_16 roots 3 \
  branch sg13g2_buf_16 branch_fanout 8 branch_diameter 800 \
  tap sg13g2_buf_8 tap_diameter 300 \
  leaf sg13g2_buf_8 leaf_diameter 100 \
  gate_leaf sg13g2_buf_4 gate_leaf_at gate \
  driver sg13g2_buf_8 \
  high {u_table_test.u_gate*} \
  macro_root sg13g2_buf_16 \
  root_at port]
clock_plan_build clk $clock_plan
detailed_placement
clock_tree_synthesis -keep_tree -apply_ndr none
estimate_parasitics -placement
clock_plan_size leaf {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {0.040 0.090} slow
clock_plan_size tap {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {0.090 0.180} slow
estimate_parasitics -placement

# MACRO BRANCHES
# The read from B_DOUT leaves under 0.4 ns with ideal clocks, so each macro's
# clock pins lead their capture registers by 0.2 to 0.3 ns at slow. Every
# branch hangs on the macro root.
set macros [block_macros]
set macro_branch_sources [lmap inst [clock_plan_insts macro_root] {[[$inst getFirstOutput] getNet] getName}]
set macro_branch_sources_only 1
set macro_branch_sources_shared $macro_branch_sources
foreach macro $macros {
  tune_macro_branch $macro slow 0.2 0.3 0
}
# Each branch is tuned again with the others in place, until every lead
# lies in the window, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  set leads [lmap macro $macros {macro_lead $macro slow}]
  puts "clocks: macro leads at slow, round $round: [join [lmap lead $leads {format %.3f $lead}] {, }] ns"
  if {[llength [lmap lead $leads {if {$lead >= 0.2 && $lead <= 0.3} continue; set lead}]] == 0} {
    break
  }
  foreach macro $macros {
    retune_macro_branch $macro slow 0.2 0.3 0
  }
}
foreach macro $macros lead [lmap macro $macros {macro_lead $macro slow}] {
  if {$lead < 0.2 || $lead > 0.3} {
    error "clocks: $macro leads its capture registers by [format %.3f $lead] ns at slow, outside 0.2 to 0.3 ns"
  }
}
clock_plan_keep
detailed_placement
set faults [clock_plan_report $build/reports/cts_plan.txt clk 4]
if {[llength $faults]} {
  error "clock plan: [llength $faults] faults, the first [lindex $faults 0] (reports/cts_plan.txt)"
}

# TIMING BEHIND THE TREE
# The port budgets now count from the mean register arrival.
estimate_parasitics -placement
read_block_modes $::env(PAIR_SDC) $::env(PAIR_SHIFT_SDC) $::env(PAIR_CAPTURE_SDC)
estimate_parasitics -placement
report_scene_slacks $build/reports/cts_timing_before.txt "ec_pair after the clock tree, before repair"

# REPAIR
# The SRAM inputs ask up to 0.9 ns of hold at slow, so hold is repaired
# with 0.1 ns in hand at every scene.
# Setup is repaired to 0.05 ns. The final session reads the worst
# endpoints within 0.001 ns of sign-off, and endpoints under 1 ns here lost
# at most 0.01 ns from these estimates to sign-off, one SRAM read aside
# (runs/correlation.rst).
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

set chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
if {[scan_check $chains]} {
  error "scan chains broken after the clock tree"
}
if {[llength [unbuffered_ports]]} {
  error "ports without a buffer after repair: [unbuffered_ports]"
}

# REPORTS
estimate_parasitics -placement
report_clock_tree $build/reports/cts_clocks.txt {slow fast} $macros
report_scene_slacks $build/reports/cts_timing.txt "ec_pair after the clock tree, estimated wires"
report_block_setup $build/reports/cts_setup.txt "ec_pair after the clock tree, estimated wires" $macros
report_block_area $build/reports/cts_util.txt

write_db $build/3_cts.odb
write_def $build/3_cts.def
