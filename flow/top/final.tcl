source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

set results $::env(TOP_DIR)
set reports $results/reports
file mkdir $reports
open_stage $results/4_route.odb 1
open_summary $reports/final.rpt

# DATABASE AND NETLIST
# Both are written ahead of the extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/final.v
step_done "database"

# PARASITICS
read_capture_mode
# The delivered SPEF comes from the extraction stage; these reports read
# the router's own extraction.
read_routed_parasitics
step_done "extraction"

# REPORTS
dict for {scene figures} [report_clock_balance $reports/final_clock.rpt] {
  note [format "clk_sym at %s: insertion %.3f ns, skew %.3f ns" $scene {*}$figures]
}
note_slack "final"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes slow \
  -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes fast \
  -fields {slew cap fanout} -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
source [file join [file dirname [info script]] .. common reset_tree.tcl]
reset_tree_report $reports/final_reset_tree.rpt {sym mgmt sym_mgmt}

# CAPTURE REPORTS
note_slack "final, capture" {capture_slow capture_fast}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes capture_fast \
  -fields {slew cap fanout} -digits 3 > $reports/final_capture_hold.rpt
foreach scene {capture_slow capture_fast} {
  foreach kind {recovery removal} {
    with_output_to_variable text [list report_check_types -$kind -scenes $scene]
    regexp {asynchronous\s+([-0-9.]+)} $text -> slack
    note "final, capture $scene: $kind WNS $slack ns"
  }
}
report_design_area
note [spare_summary]
close_summary
