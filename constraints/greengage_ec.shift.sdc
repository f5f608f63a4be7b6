# CLOCKS
create_clock -name clk_scan -period 20.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.6 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# MODE
# Scan shift: both clock muxes pass clk_scan and every synchronized reset is bypassed by its raw port.
set_case_analysis 1 [get_ports scan_mode]
# Scan shift: the clock gates are held open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, south
set_input_delay {*}$scan -max 5.0 [get_ports scan_in*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan -max 5.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# Functional ports
# No flop takes functional data while scan_en is high. These ports still get a budget on clk_scan so that every path from and to them stays bounded.
set functional_inputs [get_ports {afe_* pcs_* dec_error* cfg_in_data* cfg_in_valid cfg_out_ready}]
set functional_outputs [get_ports {dec_sample* cfg_in_ready cfg_out_data* cfg_out_valid}]
set_input_delay {*}$scan -max 5.0 $functional_inputs
set_input_delay {*}$scan -min 0.0 $functional_inputs
set_output_delay {*}$scan -max 5.0 $functional_outputs
set_output_delay {*}$scan -min 0.0 $functional_outputs

# RESETS
# In shift the raw resets reach the flops through the synchronizers' scan
# bypass and are held high. The tester changes them 0 to 5.0 ns after the
# rising edge, like every other input, so recovery and removal are timed from
# that window.
set_input_delay {*}$scan -max 5.0 [get_ports {rst_sym_n rst_mgmt_n rst_pair_n*}]
set_input_delay {*}$scan -min 0.0 [get_ports {rst_sym_n rst_mgmt_n rst_pair_n*}]
