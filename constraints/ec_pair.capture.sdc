# CLOCKS
# The partition's clock pin carries clk_scan in scan capture.
create_clock -name clk_scan -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# MODE
# Scan capture: the reset synchronizer is bypassed by the raw partition reset.
set_case_analysis 1 [get_ports scan_mode]
# Scan capture: every flop takes its functional data.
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

# CLK_SCAN PORTS
set scan [budget_clock clk_scan]

# Functional ports
# In capture every flop takes its functional data, and the top's registers on
# the other side of each port are clocked by clk_scan as well. The budgets
# are those of shift, which leave the logic far more than the functional ones.
set functional_inputs [get_ports {hist_clear symbol* error_* echo_lms_enable next_lms_enable mu_* dead_zone* loop_delay* coef_req coef_write coef_index* coef_wdata* memtest_start memtest_inject*}]
set functional_outputs [get_ports {coef_rdata* est_* pair_ready pair_alive memtest_busy memtest_done memtest_fail*}]
set_input_delay {*}$scan -max 5.0 $functional_inputs
set_input_delay {*}$scan -min 0.0 $functional_inputs
set_output_delay {*}$scan -max 5.0 $functional_outputs
set_output_delay {*}$scan -min 0.0 $functional_outputs

# Scan chains
# With scan_en low the chains reach only unselected scan inputs. They keep
# the shift budgets so that no port is left unclocked.
set_input_delay {*}$scan -max 12.0 [get_ports scan_in*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan -max 5.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# RESET
# In capture rst_n reaches every flop through the synchronizer's scan bypass.
# The tester changes the top's reset ports 0 to 5.0 ns after the rising edge,
# and the top adds up to 3.0 ns of buffers, gate and wire on the way to the
# partition pin, so recovery and removal are timed from 0 to 8.0 ns. The
# minimum takes no credit for the top's path.
set_input_delay {*}$scan -max 8.0 [get_ports rst_n]
set_input_delay {*}$scan -min 0.0 [get_ports rst_n]
