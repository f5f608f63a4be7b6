read_slang --top refresh_digit_miter src/ec_pkg.sv src/ec_table_refresh.sv src/ec_table_refresh_mutant.sv src/digit_props.sv src/digit_miter.sv
prep -top refresh_digit_miter
flatten
chformal -lower

# CONSTRAINTS
# The digit bounds bound into the original become constraints. The invariant
# run proves them in every state reached from reset.
chformal -assert2assume c:original.digit_props.*
chformal -assume -early

# AIGER
async2sync
dffunmap
opt_clean
techmap
opt -fast -nosdff -nodffe
dffunmap
aigmap
opt_clean
write_aiger -zinit -ywmap miter.ywa miter.aig
