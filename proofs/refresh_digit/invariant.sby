[tasks]
prove
refute

[options]
prove: mode prove
refute: mode bmc
depth 400
multiclock off

[engines]
prove: smtbmc yices
refute: abc bmc3

[script]
read_slang --top refresh_digit_top ec_pkg.sv ec_table_refresh.sv digit_props.sv digit_top.sv
prep -top refresh_digit_top
refute: chformal -assert -remove c:* c:*digit_3_below_3 %d

[files]
src/ec_pkg.sv
src/ec_table_refresh.sv
src/digit_props.sv
src/digit_top.sv
