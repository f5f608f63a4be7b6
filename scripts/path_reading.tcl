# Reads one port's worst hold path in a timing session as the block's views
# are written (the router's session) or as the view check times the routed
# block (the sign-off timer's session), and writes, for each cell on it, every
# Liberty arc between its pins with its condition and delay. The same script
# runs in both timers; scripts/path_reading.py sets the two side by side.
#
# Environment: READ_SESSION (views or check), LIBS, DB (views) or NETLIST and
# DESIGN (check), RC_TCL (views), SPEF, SDC, PORT, SETTING_TCL (views, may be
# empty: a file sourced after the design is read), OUT (file prefix).

set session $::env(READ_SESSION)
if {$session ni {views check}} {
  error "READ_SESSION must be views or check, not $session"
}
set inputs [concat $::env(LIBS) $::env(SPEF) $::env(SDC)]
if {$session eq "views"} {
  lappend inputs $::env(DB) $::env(RC_TCL)
  if {$::env(SETTING_TCL) ne ""} {
    lappend inputs $::env(SETTING_TCL)
  }
} else {
  lappend inputs $::env(NETLIST)
}
foreach path $inputs {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$session eq "views"} {
  read_db $::env(DB)
  if {$::env(SETTING_TCL) ne ""} {
    source $::env(SETTING_TCL)
  }
  source $::env(RC_TCL)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
read_spef $::env(SPEF)
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set port [get_ports $::env(PORT)]
if {[llength $port] != 1} {
  error "no port $::env(PORT)"
}

# The path as the timer reports it: slew, load and delay at each pin.
report_checks -from $port -path_delay min -fields {slew cap input_pins} -digits 4 > $::env(OUT).path.txt

# Every arc between a cell's input and output on the path. The graph's arc
# delays carry no derate; the smallest of the arcs of one transition is the
# one that the early path takes.
set ends [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
if {[llength $ends] != 1} {
  error "no hold path from $::env(PORT)"
}
set pins [[[lindex $ends 0] path] pins]
set port_name [get_full_name $port]
if {[get_full_name [lindex $pins end]] eq $port_name} {
  set pins [lreverse $pins]
}
if {[get_full_name [lindex $pins 0]] ne $port_name} {
  error "the hold path does not start at $::env(PORT)"
}
set channel [open $::env(OUT).arcs.tsv w]
puts $channel "stage\tinstance\tcell\tfrom\tto\tfrom_edge\tto_edge\tcondition\tearly_delay"
set stages 0
for {set i 1} {$i < [llength $pins]} {incr i} {
  set from [lindex $pins [expr {$i - 1}]]
  set to [lindex $pins $i]
  set instance [$from instance]
  if {[$to instance] ne $instance || [$from is_top_level_port] || [$to is_top_level_port]} {
    continue
  }
  incr stages
  set name [get_full_name $instance]
  set cell [get_name [$instance liberty_cell]]
  foreach edge [get_timing_edges -from $from -to $to] {
    set condition [$edge cond]
    if {$condition eq ""} {
      set condition default
    }
    foreach arc [$edge timing_arcs] {
      set delays [$edge arc_delays $arc]
      puts $channel [join [list $stages $name $cell [get_name [$from port]] [get_name [$to port]] \
        [$arc from_edge_name] [$arc to_edge_name] $condition [format %.4f [sta::time_sta_ui [lindex $delays 0]]]] "\t"]
    }
  }
  # The delay calculation of each arc, with the router's own terms where it
  # adds any, one file a cell.
  report_dcalc -from $from -to $to -min -digits 4 > $::env(OUT).dcalc.$stages.txt
}
close $channel
if {$stages == 0} {
  error "no cell on the hold path from $::env(PORT)"
}
puts "$stages cells on the hold path from $::env(PORT)"
