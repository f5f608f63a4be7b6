# Release 4.0's clock tree script: git show 05cf0f2:flow/pair/cts.tcl, unchanged below this line.
source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common timing.tcl]
source [file join [file dirname [info script]] .. common clocks.tcl]
source [file join [file dirname [info script]] .. common modes.tcl]
source [file join [file dirname [info script]] .. common ports.tcl]

set build $::env(PAIR_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_libs {slow fast}
read_db $build/2_place.odb
read_block_sdc $::env(PAIR_SDC) 0
set_kit_rc
set_kit_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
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
# The kit's fanout limit of 8 holds on clock nets too, so leaves drive 8
# sinks at most. PAIR_CTS_ARGS brings the router's own bounds on skew and
# slew. The root is an inv_8, as in release 3.0's tree: left to choose, the
# builder took an inv_2, a buf_8 or a buf_16 on nearly equal netlists, and
# their trees' mean insertion at slow ranged from 1.15 to 1.37 ns, against
# 1.11 ns with the inv_8.
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none -root_buf sg13g2_inv_8 {*}$::env(PAIR_CTS_ARGS)
estimate_parasitics -placement

# MACRO BRANCHES
# The read from B_DOUT leaves under 0.4 ns with ideal clocks, so each macro's
# clock pins lead their capture registers by 0.2 to 0.3 ns at slow.
set macros [block_macros]
foreach macro $macros {
  tune_macro_branch $macro slow 0.2 0.3
}
detailed_placement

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
