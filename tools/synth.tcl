# SETTINGS
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# LIBRARIES
# The first Liberty file sets the units, so the standard cells come first and macro views last.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
if {$level eq "ec_pair"} {
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
  }
} else {
  set pair_view $::env(PAIR_VIEW)
  if {[file exists $pair_view]} {
    puts "synth: ec_pair is timed by its view $pair_view"
    read_liberty $pair_view
  } else {
    puts "synth: no view of ec_pair at $pair_view, so it stays a black box without timing"
  }
}

# WIRES
# Without the LEF the estimate falls back to the library's wire load model, which doubles large blocks.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CELLS
# Flops are sg13g2_dfrbpq_1 alone, so that the scan swap after the floorplan finds one kind. Latches,
# three-state and delay cells stay out, and the only clock gates are those that the RTL places.
set_dont_use -quiet {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_IOPad*
}

# REGISTERS
# Every register of the RTL keeps its flop and its polarity, so that equivalence and the
# crossing checks pair them by name. This is settled before the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources [split [string trim $::env(RTL_FILES)]]
if {$level eq "ec_pair"} {
  read_rtl -top $level {*}$sources
} else {
  read_rtl -top $level -blackbox ec_pair {*}$sources
}
link_design

# Clock gates and clock muxes placed by the RTL must survive even where synthesis sees a constant
# enable. Registers are passed over, because they have no cell to compare yet.
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set clock_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[dict exists $registers [get_full_name $cell]]} {
    continue
  }
  if {[get_property $cell ref_name] in {sg13g2_slgcp_1 sg13g2_mux2_2}} {
    lappend clock_cells $cell
  }
}
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}
puts "synth: [llength $clock_cells] clock gates and muxes kept"

read_sdc -read_dir constraints $::env(SDC_FILE)

# SYNTHESIS
# Cells are chosen under a late derate of 10%, twice that of sign-off, to leave room for what
# placement and routing lose. Reports go back to the constraints' 5%.
set_timing_derate -late 1.10 -cell_delay

# The inner stages guide the equivalence check of this netlist.
synthesize -stages $build/synth_stages
set_timing_derate -late 1.05 -cell_delay
report_results
report_cell_usage
write_netlist $build/synth.v

# CELL REPORT
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 latches 0 macros 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  if {[get_property $cell is_macro] || $name eq "ec_pair"} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
    continue
  }
  dict incr counts cells
  dict set area cells [expr {[dict get $area cells] + $cell_area}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    dict incr counts flops
  } elseif {[regexp {^sg13g2_(dl[hl]|s?lgcp)} $name]} {
    dict incr counts latches
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts inverters]}]

set report [open $build/synth_cells.txt w]
puts $report [format "%-40s %s" level $level]
puts $report [format "%-40s %s" corner $corner]
puts $report [format "%-40s %d" "cells" [dict get $counts cells]]
puts $report [format "%-40s %d" "logic cells (no buffers, inverters)" $logic]
puts $report [format "%-40s %d" "buffers" [dict get $counts buffers]]
puts $report [format "%-40s %d" "inverters" [dict get $counts inverters]]
puts $report [format "%-40s %d" "tie cells" [dict get $counts ties]]
puts $report [format "%-40s %d" "flops" [dict get $counts flops]]
puts $report [format "%-40s %d" "latches and clock gates" [dict get $counts latches]]
puts $report [format "%-40s %.1f" "cell area um2" [dict get $area cells]]
puts $report [format "%-40s %d" "macros" [dict get $counts macros]]
puts $report [format "%-40s %.1f" "macro area um2" [dict get $area macros]]
puts $report [format "%-40s %.3f" "worst setup slack ns (ideal clocks)" [worst_slack -max]]
puts $report [format "%-40s %.3f" "total negative slack ns (ideal clocks)" [total_negative_slack -max]]
close $report
