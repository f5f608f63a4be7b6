[options]
mode prove
depth 400
multiclock off

[engines]
smtbmc yices

[script]
read_slang --top refresh_digit_top ec_pkg.sv ec_table_refresh.sv digit_props.sv digit_top.sv
prep -top refresh_digit_top

[files]
src/ec_pkg.sv
src/ec_table_refresh.sv
src/digit_props.sv
src/digit_top.sv
