[tasks]
fold_prove fold prove
fold_refute fold refute
symbols_prove symbols prove
symbols_refute symbols refute
test_prove test prove
test_refute test test_search
equal_32 equal prove
equal_30 equal prove
cover_32 equal
unbounded_32 equal refute
refute_32 equal refute

[options]
prove: mode prove
refute: mode bmc
cover_32: mode cover
fold: depth 2
fold: multiclock off
symbols: depth 4
symbols: multiclock on
test: multiclock on
test_prove: depth 2
test_search: mode bmc
test_search: depth 700
equal: depth 4
equal: multiclock off
refute: depth 8
cover_32: depth 8

[engines]
~test_search: smtbmc yices
test_search: abc bmc3

[script]
fold: read_slang --top fold_top ec_pkg.sv ec_table_read.sv read_bound.sv fold_top.sv
symbols: read_slang --top symbol_top ec_pkg.sv clock_gates.v ec_clock_gate.sv ec_coef_word.sv ec_reset_sync.sv ec_lms_error.sv ec_coeff_access.sv ec_table_coeffs.sv ec_tail.sv ec_table_refresh.sv ec_table_ram.sv ec_table_read.sv ec_table_test.sv ec_estimate.sv ec_pair.sv ec_symbol_dist.sv bank_models.sv read_bound.sv symbol_top.sv
test_prove: read_slang --top test_top ec_pkg.sv clock_gates.v ec_clock_gate.sv ec_table_test.sv test_bound.sv test_top.sv
test_search: read_slang --top test_top -G PLAIN_RUN=1 ec_pkg.sv clock_gates.v ec_clock_gate.sv ec_table_test.sv test_bound.sv test_top.sv
equal_32: read_slang --top table_banks_top -G WIDTH=32 ec_pkg.sv ec_table_ram.sv ec_table_ram_rel21.sv bank_models.sv bank_miter.sv
equal_30: read_slang --top table_banks_top -G WIDTH=30 ec_pkg.sv ec_table_ram.sv ec_table_ram_rel21.sv bank_models.sv bank_miter.sv
cover_32: read_slang --top table_banks_top -G WIDTH=32 ec_pkg.sv ec_table_ram.sv ec_table_ram_rel21.sv bank_models.sv bank_miter.sv
unbounded_32: read_slang --top table_banks_top -G WIDTH=32 -G ADDRESS_BOUND=0 ec_pkg.sv ec_table_ram.sv ec_table_ram_rel21.sv bank_models.sv bank_miter.sv
refute_32: read_slang --top table_banks_top -G WIDTH=32 ec_pkg.sv ec_table_ram.sv ec_table_ram_rel21.sv bank_models.sv bank_miter.sv
symbols: read_verilog -formal -overwrite solver_steps.v
test: read_verilog -formal -overwrite solver_steps.v
equal: read_verilog -formal -overwrite solver_steps.v
fold: hierarchy -top fold_top
symbols: hierarchy -top symbol_top
test: hierarchy -top test_top
equal: hierarchy -top table_banks_top
proc
flatten
fold: prep -top fold_top
symbols: prep -top symbol_top
test: prep -top test_top
equal: prep -top table_banks_top
refute: chformal -assert -remove c:* c:*read_data_equal c:*read_addr_in_table %u %d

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
src/ec_symbol_dist.sv
src/ec_table_ram_rel21.sv
src/bank_models.sv
src/bank_miter.sv
src/read_bound.sv
src/fold_top.sv
src/symbol_top.sv
src/test_bound.sv
src/test_top.sv
src/solver_steps.v
