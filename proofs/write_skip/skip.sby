[tasks]
prove free
cover free
refute plain
reach_319 plain
reach_320 plain

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 24
plain: mode bmc
plain: depth 720
multiclock on

[engines]
free: smtbmc yices
plain: abc bmc3

[script]
free: read_slang --top write_skip_top ec_pkg.sv clock_gates.v ec_clock_gate.sv ec_coef_word.sv ec_reset_sync.sv ec_lms_error.sv ec_coeff_access.sv ec_table_coeffs.sv ec_tail.sv ec_table_refresh.sv ec_table_ram.sv ec_table_read.sv ec_table_test.sv ec_estimate.sv ec_pair.sv skip_top.sv
plain: read_slang --top write_skip_top -G PLAIN_RUN=1 ec_pkg.sv clock_gates.v ec_clock_gate.sv ec_coef_word.sv ec_reset_sync.sv ec_lms_error.sv ec_coeff_access.sv ec_table_coeffs.sv ec_tail.sv ec_table_refresh.sv ec_table_ram.sv ec_table_read.sv ec_table_test.sv ec_estimate.sv ec_pair.sv skip_top.sv
read_verilog -sv -formal -overwrite skip_steps.v
hierarchy -top write_skip_top
proc
flatten
free: cutpoint w:pair.reset_n
prep -top write_skip_top
refute: chformal -assert -remove c:* c:*_kept c:*_current %u %d
reach_319: chformal -assert -remove c:* c:unreached_load_at_319 %d
reach_320: chformal -assert -remove c:* c:unreached_load_at_320_after_skip %d

[files]
src/ec_pkg.sv
src/clock_gates.v
src/ec_clock_gate.sv
src/ec_coef_word.sv
src/ec_reset_sync.sv
src/ec_lms_error.sv
src/ec_coeff_access.sv
src/ec_table_coeffs.sv
src/ec_tail.sv
src/ec_table_refresh.sv
src/ec_table_ram.sv
src/ec_table_read.sv
src/ec_table_test.sv
src/ec_estimate.sv
src/ec_pair.sv
src/skip_top.sv
src/skip_steps.v
