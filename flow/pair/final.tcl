source [file join [file dirname [info script]] .. common kit.tcl]

set build $::env(PAIR_DIR)
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_libs {slow fast}
read_db $build/4_route.odb
set_kit_rc

# DATABASE AND NETLIST
# Fill cells have no function and stay out of the netlist. Sign-off's LVS
# reads the database, so the netlist needs no supply pins.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_masters $build/final.v
