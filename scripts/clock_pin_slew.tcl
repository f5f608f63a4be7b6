# SESSION
# The top alone, partitions by their views: every clock pin measured here is
# the top's own, so the partitions' insides do not change its slew.
set corner $::env(CORNER)
foreach path [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design greengage_ec
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLEWS
# The worst of rise and fall, ns. One line a named pin, then the top's
# clk_sym register clock pins.
set channel [open $::env(REPORT) w]
foreach name $::env(PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  puts $channel [format "pin %s %s %.4f" $corner $name [get_property $pin slew_max]]
}

set count 0
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock clk_sym -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] name] eq "ec_pair"} {
    continue
  }
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  error "no clk_sym register at the top"
}
puts $channel [format "registers %s %d %.4f %s" $corner $count $worst $worst_pin]
close $channel
