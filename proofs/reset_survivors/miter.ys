prep -auto-top
flatten

# An index past a word's end reads as x, which no case can reach: it is
# taken as 0.
setundef -zero

# CLOCK AND RESET
# Every flop becomes logic on one global step, with the clock and the reset as
# free inputs, so the reset can assert and release between edges and the clock
# can stop for any number of steps.
clk2fflogic

# AIGER
# Only the start flag has an initial value. Every other flop starts free, so the
# reset at the first steps clears both copies and leaves the mutant's register
# without reset at an arbitrary value.
dffunmap
opt_clean
techmap
opt -fast -nosdff -nodffe
dffunmap
aigmap
opt_clean
write_aiger -zinit -ywmap miter.ywa miter.aig
