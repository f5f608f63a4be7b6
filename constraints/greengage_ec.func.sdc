# CLOCKS
create_clock -name clk_sym -period 8.0 [get_ports clk_sym]
set_clock_uncertainty -setup 0.24 [get_clocks clk_sym]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sym]

create_clock -name clk_mgmt -period 40.0 [get_ports clk_mgmt]
set_clock_uncertainty -setup 1.2 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mgmt]

# MODE
# Functional mode: both clock muxes pass their functional clock and the synchronized resets are used.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the clock gates follow the LPI controller and every flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views are written with SDC_NO_DRIVERS=1, because a driving cell would be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source [file join [file dirname [info script]] clock_budget.tcl]

# CLK_SYM PORTS
set sym [budget_clock clk_sym]

# AFE samples, west
set_input_delay {*}$sym -max 3.0 [get_ports afe_*]
set_input_delay {*}$sym -min 0.0 [get_ports afe_*]

# PCS symbols and LPI requests, north
set_input_delay {*}$sym -max 4.0 [get_ports pcs_*]
set_input_delay {*}$sym -min 0.0 [get_ports pcs_*]

# Decoder, east
set_input_delay {*}$sym -max 4.4 [get_ports dec_error*]
set_input_delay {*}$sym -min 0.0 [get_ports dec_error*]
set_output_delay {*}$sym -max 3.6 [get_ports dec_sample*]
set_output_delay {*}$sym -min 0.0 [get_ports dec_sample*]

# Scan ports, south
# The chains only move in shift mode. Here the scan ports get a loose budget on clk_sym so that no port is left unclocked.
set_input_delay {*}$sym -max 4.0 [get_ports scan_in*]
set_input_delay {*}$sym -min 0.0 [get_ports scan_in*]
set_output_delay {*}$sym -max 4.0 [get_ports scan_out*]
set_output_delay {*}$sym -min 0.0 [get_ports scan_out*]

# CLK_MGMT PORTS
set mgmt [budget_clock clk_mgmt]

# Configuration packets, south
# No clk_mgmt register lies at both means of the tree, so the budget is
# widened by the reference register's distance from them (34 ps in release
# 4.0), so that it holds against the mean on either side.
set mgmt_gap [budget_gap clk_mgmt]
set_input_delay {*}$mgmt -max [expr {16.0 + $mgmt_gap}] [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$mgmt -min [expr {-$mgmt_gap}] [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$mgmt -max [expr {16.0 + $mgmt_gap}] [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$mgmt -min [expr {-$mgmt_gap}] [get_ports cfg_* -filter "direction == output"]

# RESETS
# rst_sym_n and rst_pair_n assert asynchronously and release through two-flop synchronizers on clk_sym (top and partitions), so one clk_sym period bounds them.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_sym_n rst_pair_n*}] -to [get_clocks clk_sym]
# rst_sym_n also reaches the clk_mgmt synchronizer behind the configuration decoder's view of it. That view
# falls at a clk_mgmt edge through one retiming flop, and it must fall before the clk_sym side can leave a
# 40 ns reset and take up the held request again (specification, Configuration crossing), so one clk_sym
# period bounds this path too. It times the release; the assertion runs on the same wires.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_sym_n] -to [get_clocks clk_mgmt]
# rst_mgmt_n releases through its synchronizer on clk_mgmt, so one clk_mgmt period bounds it.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_mgmt_n] -to [get_clocks clk_mgmt]
# Raw resets are asynchronous at every flop they reach, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_sym_n rst_mgmt_n rst_pair_n*}]

# CROSSINGS
# The request and the held header, address and data reach clk_sym behind a synchronized request, so their skew must stay within one clk_sym period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_sym]
# The clk_sym side samples the held words only after the synchronized request, so they have no hold relation to clk_sym.
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_sym]
# The acknowledge and the held status and read data reach clk_mgmt behind a synchronized acknowledge, so their skew must stay within one clk_mgmt period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks clk_mgmt]
# The clk_mgmt side copies the held response only after the synchronized acknowledge, so it has no hold relation to clk_mgmt.
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_mgmt]
