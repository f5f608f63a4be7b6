# SESSION
# The block is read flat where the partition's routed netlist and SPEF exist:
# each copy of ec_pair is linked from its netlist and takes the partition's
# SPEF under its own instance path. Otherwise the partitions stay as their
# views and only the top's registers are measured.
set results $::env(TOP_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

set pair_netlist $::env(PAIR_FINAL_NETLIST)
set pair_spef(slow) $::env(PAIR_SPEF_SLOW)
set pair_spef(fast) $::env(PAIR_SPEF_FAST)
set flat [expr {[file exists $pair_netlist] && [file exists $pair_spef(slow)] && [file exists $pair_spef(fast)]}]

define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB)
read_liberty -corner fast $::env(CELL_LIB_FAST)
if {$flat} {
  foreach lib $::env(SRAM_LIB) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(SRAM_LIB_FAST) {
    read_liberty -corner fast $lib
  }
  read_verilog $pair_netlist
} else {
  read_liberty -corner slow $::env(PAIR_LIB)
  read_liberty -corner fast $::env(PAIR_LIB_FAST)
}
read_verilog $results/final.v
link_design greengage_ec

foreach scene {slow fast} {
  read_spef -corner $scene $results/final_$scene.spef
  if {$flat} {
    foreach p {0 1 2 3} {
      read_spef -corner $scene -path u_pair$p $pair_spef($scene)
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Derates are taken off, so that an arrival is the nominal time of its
# corner and skew is the spread of the registers' own arrivals.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# ARRIVALS
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
  if {[regexp {\(clk_sym \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Registers of clk_sym: edge-triggered cells with a clock pin, macros and
# clock gates left out. Each is counted in the top or in its partition.
set groups {}
foreach pin [all_registers -rise_clock clk_sym -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_pair[0-3])/} $name -> pair] ? $pair : "top"}]
  dict lappend groups $group $pin
}

set channel [open $reports/clock_report.rpt w]
puts $channel "clk_sym from the port, [expr {$flat ? "flat with the partitions' netlist and SPEF" : "top alone, partitions by their views"}]"
puts $channel [format "%-6s %-10s %7s %9s %9s %9s %9s" corner group registers earliest mean latest spread]
foreach scene {slow fast} {
  set all {}
  foreach group [lsort [dict keys $groups]] {
    set times {}
    foreach pin [dict get $groups $group] {
      set time [rise_arrival $pin $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set all [concat $all $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $channel [format "%-6s %-10s %7d %9.3f %9.3f %9.3f %9.3f" $scene $group [llength $times] \
      $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set line [format "%-6s insertion %.3f ns, skew %.3f ns over %d registers" $scene $high [expr {$high - $low}] [llength $all]]
  puts $channel $line
  puts $line
}
close $channel
