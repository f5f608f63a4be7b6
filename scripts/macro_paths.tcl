# MACRO PATHS
# Setup at the slow corner on every path into the table banks' inputs and
# out of their read data, by bank and pin group, on the routed partition.
set output $::env(OUTPUT)
foreach path [concat $::env(LIBS) $::env(PAIR_NETLIST) $::env(PAIR_SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PAIR_NETLIST)
link_design ec_pair
read_spef $::env(PAIR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set macros {}
foreach cell [get_cells *] {
  if {[string match RM_IHPSG13* [get_property $cell ref_name]]} {
    lappend macros [get_full_name $cell]
  }
}
if {[llength $macros] != 6} {
  error "[llength $macros] table banks found, 6 expected"
}

proc worst {paths} {
  set slack ""
  set count 0
  foreach path $paths {
    set value [get_property $path slack]
    incr count
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [list $slack $count]
}

# Groups with no path fail, since every bank has each of them.
set channel [open $output w]
puts $channel [format "%-30s %-8s %6s %9s" bank group paths "worst ns"]
set groups {A_ADDR A_DIN A_WEN B_ADDR B_REN}
set details {}
foreach macro [lsort $macros] {
  foreach group $groups {
    set pins [get_pins -quiet $macro/${group}*]
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    lassign [worst $paths] slack count
    if {$slack eq ""} {
      error "$macro $group: no path"
    }
    puts $channel [format "%-30s %-8s %6d %9.3f" $macro $group $count $slack]
  }
  set paths [find_timing_paths -from [get_cells $macro] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  lassign [worst $paths] slack count
  if {$slack eq ""} {
    error "$macro B_DOUT: no read path"
  }
  puts $channel [format "%-30s %-8s %6d %9.3f" $macro B_DOUT $count $slack]
  lappend details $macro
}
close $channel

# The worst read of each bank kind, and the worst path into an enable.
proc section {output title} {
  set channel [open $output a]
  puts $channel "\n$title"
  close $channel
}
foreach macro {u_table_next_low.u_bank_high u_table_echo.u_bank_low} {
  section $output "worst read of $macro"
  sta::redirect_file_append_begin $output
  report_checks -from [get_cells $macro] -path_delay max -format full_clock_expanded
  sta::redirect_file_end
}
section $output "worst path into a bank enable (B_REN, A_WEN)"
sta::redirect_file_append_begin $output
report_checks -to [get_pins [concat {*}[lmap macro $macros {list $macro/B_REN $macro/A_WEN}]]] \
  -path_delay max -format full_clock_expanded
sta::redirect_file_end
