# CLOCKS
# The partition's clock pin carries the gated clk_sym in functional mode.
create_clock -name clk_sym -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk_sym]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sym]

# MODE
# Functional mode: the reset synchronizer is not bypassed.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every flop takes its functional data.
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
# The budgets split each boundary path with the top. Both levels balance their
# trees to the same insertion (5.1 ns from the clk_sym port), so a budget counts
# from the clock edge at the top's registers too. Of 8.0 ns, 0.24 ns is setup
# uncertainty and about 0.5 ns is clock to Q at the slow corner.
#
# est_*: S4 register to S5 at the top centre, a wire of up to 0.3 mm, a
# five-operand add and subtract (z fits 15 bits), the 12-bit clamp and setup,
# about 4.5 ns at the slow corner with derates. The top gets 5.5 ns, and the
# partition keeps 2.5 ns for a register, an output buffer and the uncertainty.
#
# symbol, error_*, dead_zone, coef_*, memtest_start and the injection fields:
# S0, E1 and the configuration registers
# at the top centre drive all four partitions, clock to Q plus up to 0.8 mm of
# buffered wire, about 2.0 ns. The partition registers these at once or after
# the dead-zone compare, so input delay 3.0 ns leaves it plenty.
#
# hist_clear, the LMS enables, mu_* and loop_delay: the same top registers,
# but hist_clear clears every symbol history, and the others steer every
# coefficient update (step shift, history tap select, add and saturate), the
# longest logic of the partition. Input delay 2.5 ns leaves it 5.5 ns.
#
# coef_rdata, pair_ready, pair_alive, the memory test's busy, done and fail:
# registers here, and the top selects one partition or tests the access state
# before its own register, about 1.5 ns of logic plus the wire. Output delay
# 3.0 ns gives the top that and more.
set sym [budget_clock clk_sym]

# Symbols, errors, dead zone, coefficient access and memory test
set registered [get_ports {symbol* error_* dead_zone* coef_req coef_write coef_index* coef_wdata* memtest_start memtest_inject*}]
set_input_delay {*}$sym -max 3.0 $registered
set_input_delay {*}$sym -min 0.0 $registered

# LPI clear and LMS settings
set settings [get_ports {hist_clear echo_lms_enable next_lms_enable mu_* loop_delay*}]
set_input_delay {*}$sym -max 2.5 $settings
set_input_delay {*}$sym -min 0.0 $settings

# Estimates
set_output_delay {*}$sym -max 5.5 [get_ports est_*]
set_output_delay {*}$sym -min 0.0 [get_ports est_*]

# Read data and status
set status [get_ports {coef_rdata* pair_ready pair_alive memtest_busy memtest_done memtest_fail*}]
set_output_delay {*}$sym -max 3.0 $status
set_output_delay {*}$sym -min 0.0 $status

# Scan ports
# The chains only move in shift mode. Here the scan ports get a loose budget on clk_sym so that no port is left unclocked.
set_input_delay {*}$sym -max 4.0 [get_ports scan_in*]
set_input_delay {*}$sym -min 0.0 [get_ports scan_in*]
set_output_delay {*}$sym -max 4.0 [get_ports scan_out*]
set_output_delay {*}$sym -min 0.0 [get_ports scan_out*]

# RESET
# rst_n asserts asynchronously and releases through the partition's own two-flop synchronizer, so one clk_sym period bounds it.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk_sym]
# rst_n is asynchronous at the synchronizer, so there is no hold relation to check.
set_false_path -hold -from [get_ports rst_n]
