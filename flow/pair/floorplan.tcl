source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common outline.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

set build $::env(PAIR_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

read_kit_lefs
read_kit_libs slow
read_verilog $::env(PAIR_NETLIST)
link_design ec_pair
set block [ord::get_db_block]
set db [ord::get_db]

# AREA
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set cell_area 0.0
set scan_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set scan_area [expr {$scan_area + $area}]
}

set sram [$db findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# OUTLINE
# The cells are counted with their scan twins, since the swap below grows
# every flop by about 30%.
set growth 1.15
set utilization 0.66
set site_width 0.48
set row_height 3.78
set core_area [expr {($scan_area * $growth + $macro_area) / $utilization}]

# The partition's aspect follows from the 3:2 die: with the channel, the strip
# and the partition's own margins, width = a * height + k.
set strip_height [expr {$plan_strip_rows * $plan_row_height}]
set offset [expr {($die_aspect * (4 * $plan_pair_margin_y + $strip_height) - 4 * $plan_pair_margin_x - $plan_channel_width) / 2.0}]
set height_guess [expr {(-$offset + sqrt($offset * $offset + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set height_guess [snap_near $height_guess $row_height]
set width [snap_near [expr {$die_aspect * $height_guess + $offset}] $site_width]

# Two macros side by side on the north edge, with a gap between them and a
# strip of rows east of the second. Rows stop 12 um short of the pin edges,
# which leaves about 28 Metal3 tracks for the 380 pins of each macro to turn
# into the logic.
set macro_gap 5.0
set east_strip 40.0
set halo_side 5.0
set halo_pins 12.0
set min_width [snap_up [expr {2 * $macro_width + $macro_gap + $east_strip}] $site_width]
set min_height [snap_up [expr {2 * ($macro_height + $halo_pins) + 14}] $row_height]
set width [expr {max($width, $min_width)}]
set height [snap_up [expr {$core_area / $width}] $row_height]
set derived_width $width
set derived_height $height
set source derived

# Once the outline is frozen, PAIR_CORE_SIZE holds it and the derivation
# above only shows how far the netlist has moved from it.
if {[info exists ::env(PAIR_CORE_SIZE)] && [llength $::env(PAIR_CORE_SIZE)] == 2} {
  lassign $::env(PAIR_CORE_SIZE) width height
  set source "frozen by PAIR_CORE_SIZE"
  if {abs($width / $site_width - round($width / $site_width)) > 1e-6
      || abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    error "PAIR_CORE_SIZE $width x $height is off the $site_width x $row_height um grid"
  }
}
if {$width < $min_width || $height < $min_height} {
  error "core $width x $height is smaller than the macros need, $min_width x $min_height"
}

# The die keeps one site and one row free on each side, so that rail ends
# and macro straps stay inside the outline. Its size stays on the
# 0.48 x 3.78 um grid on which the copies are placed.
set margin_x $site_width
set margin_y $row_height
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $width}]
set core_top [expr {$margin_y + $height}]

set derivation [join [list \
  [format "cells       %d, %.0f um2 in the netlist, %.0f um2 with scan flops" $cell_count $cell_area $scan_area] \
  [format "macros      %d x %.2f x %.2f = %.0f um2" [llength $macros] $macro_width $macro_height $macro_area] \
  [format "core area   (%.0f x %.2f + %.0f) / %.2f = %.0f um2" $scan_area $growth $macro_area $utilization $core_area] \
  [format "width       %.2f x %.2f + %.2f for a 3:2 die with a %.2f um channel and a %.2f um strip: %.2f um (%d sites)" \
    $die_aspect $height_guess $offset $plan_channel_width $strip_height $derived_width \
    [expr {round($derived_width / $site_width)}]] \
  [format "height      %.0f / %.2f = %.1f, on %.2f um rows: %.2f um (%d rows)" \
    $core_area $derived_width [expr {$core_area / $derived_width}] $row_height $derived_height \
    [expr {round($derived_height / $row_height)}]] \
  [format "core        %.2f x %.2f um (%s), %.0f um2, aspect %.2f, utilization %.1f%% before placement" \
    $width $height $source [expr {$width * $height}] [expr {$width / $height}] \
    [expr {100 * ($scan_area + $macro_area) / ($width * $height)}]] \
  [format "die         %.2f x %.2f um, margins %.2f and %.2f um" $die_width $die_height $margin_x $margin_y] \
  ] "\n"]
puts $derivation

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_kit_tracks

# MACROS
# Echo sits north-east, nearest the estimate pins. The two NEXT tables stand
# west, one above the other with their pin edges facing, so that their halves
# of each NEXT sum meet between them.
set tables {
  echo      *u_table_echo*      north_east
  next_low  *u_table_next_low*  south_west
  next_high *u_table_next_high* north_west
}
set macro_x(north_west) $core_left
set macro_y(north_west) [expr {$core_top - $macro_height}]
set macro_orient(north_west) R0
set macro_x(north_east) [snap_up [expr {$core_left + $macro_width + $macro_gap}] $site_width]
set macro_y(north_east) [expr {$core_top - $macro_height}]
set macro_orient(north_east) R0
set macro_x(south_west) $core_left
set macro_y(south_west) $core_bottom
set macro_orient(south_west) MX

foreach {table pattern slot} $tables {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "table $table: [llength $found] macros match $pattern"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $macro_x($slot) $macro_y($slot)] \
    -orientation $macro_orient($slot) -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-9s %-34s %s at (%.2f %.2f)" $table [$inst getName] $macro_orient($slot) \
    $macro_x($slot) $macro_y($slot)]
}

cut_rows -halo_width_x $halo_side -halo_width_y $halo_pins -row_min_width 14

# PINS
# Every signal pin, clk included, stays at its release 1.2 shape, so that
# chip integration can take this partition in place of release 1.2.
set pin_note [place_table_pins $::env(PAIR_PIN_TABLE)]
puts $pin_note
append derivation "\n$pin_note"

# SCAN
scan_swap_flops scan_en

# POWER
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The partition draws about 50 mW at typical (40 mA, a third of it in the
# macros). Most of the drop is in the Metal1 to TopMetal1 via stacks, about
# 18 ohm each, so the TopMetal1 pins come in VDD and VSS pairs at most 100 um
# apart, the outer pairs 20 um inside the core. analyze_power_grid gave 3 mV
# at worst at an activity of 0.3 before the clock tree, against the 18 mV
# budget.
# The Metal5 straps run along the middle of a row (offsets are centre lines).
# One that touches the Metal5 pad of a rail's via stack stops pdngen from
# stacking Metal1 to TopMetal1 there (PDN-0179).
set strap_edge 20.0
set strap_pair 5.0
set strap_count [expr {int(ceil(($width - 2 * $strap_edge - $strap_pair) / 100.0))}]
set strap_pitch [expr {floor(100 * ($width - 2 * $strap_edge - $strap_pair) / $strap_count) / 100}]
append derivation [format "\ngrid        TopMetal1 pairs %.2f um apart, %d pitches of %.2f um" \
  $strap_pair $strap_count $strap_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 75.6 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset $strap_edge \
  -spacing [expr {$strap_pair - 2.2}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The periphery's VDD! pins reach only 47 um in from the pin edge, so the
# macro straps repeat every 20 um to cross them at least twice.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# SAVE
set report [open $build/reports/floorplan.txt w]
puts $report $derivation
close $report
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
