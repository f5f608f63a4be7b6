read_slang --top coef_miter src/ec_pkg.sv src/clock_gates.v src/ec_clock_gate.sv src/ec_coef_word.sv src/ec_table_coeffs.sv src/ec_tail.sv src/ec_table_coeffs_rel12.sv src/ec_tail_rel12.sv src/coef_miter.sv
prep -top coef_miter
flatten

# CLOCKS
# Every flop and the gate's latch become logic on one global step, so the gated
# words see their gate as the cell builds it and the reference sees its clock.
clk2fflogic

# Undefined start values become 0, the reset value of every register in both units.
# The only other x is the latch model's closed branch, which never reaches its output.
setundef -init -zero

# AIGER
dffunmap
opt_clean
techmap
opt -fast -nosdff -nodffe
dffunmap
aigmap
opt_clean
write_aiger -zinit -ywmap miter.ywa miter.aig
