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
# Each table is a stack of two banks of one width: 256 words inner, next to
# the logic, and 64 words outer, on the partition's edge.
set inner_master RM_IHPSG13_2P_256x32_c2_bm_bist
set outer_master RM_IHPSG13_2P_64x32_c2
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

set inner [$db findMaster $inner_master]
set outer [$db findMaster $outer_master]
set macro_width [microns [$inner getWidth]]
if {abs([microns [$outer getWidth]] - $macro_width) > 1e-6} {
  error "the banks of a stack differ in width: $macro_width and [microns [$outer getWidth]] um"
}
set inner_height [microns [$inner getHeight]]
set outer_height [microns [$outer getHeight]]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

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

# Two stacks side by side on the north edge, with a corridor west of the
# first, a corridor between them and a strip of rows east of the second; the
# third stack stands at the south-west corner. In a stack the outer bank's
# pins face the inner bank's back across a pin channel. No layer crosses a
# macro from north to south (the macros block Metal1 to Metal4, Metal5 runs
# east-west), so the outer bank's nets run along the channel on Metal3 and
# Metal5 and turn to the logic at its ends: in the west corridor and the
# corridor between the north stacks, in the east strip, and at the south-west
# stack's east end. The channel holds two rows against the inner bank's back
# for repeaters, ties and clock buffers; the rest of it is kept free of cells
# for the outer bank's about 82 live pins. Rows stop 12 um short of the inner
# bank's pin edge, about 28 Metal3 tracks for its pins to turn into the logic.
# The trial global route (runs/trial_route.rst) set the widths: all of the
# south-west stack's outer nets leave its channel at the east end, which
# takes 34 um, and the north corridor carries half of both north stacks'.
set channel 24.0
set south_channel 34.0
set channel_rows 2
set west_corridor 12.0
set north_corridor 33.0
set east_strip 32.0
set halo_side 5.0
set halo_pins 12.0
# Release 1.2's pins start 696.38 um from the die's west edge, under the
# east end of the south-west stack, so that stack stands two rows up and the
# lane below it, kept free of cells, takes those pins east. The lane's
# bottom row stays east of where release 1.2's south-west macro and its halo
# ended (685.97 + 5 um): the partition's TopMetal1 supply pins end on that
# row's rails as release 1.2's do, which the LEF compare holds.
set south_lane [expr {2 * $row_height}]
set release_corner_east 690.97
set stack_height [expr {$outer_height + $channel + $inner_height}]
set south_stack_height [expr {$outer_height + $south_channel + $inner_height}]
set min_width [snap_up [expr {$west_corridor + 2 * $macro_width + $north_corridor + $east_strip}] $site_width]
set min_height [snap_up [expr {$stack_height + $south_stack_height + 2 * $halo_pins + $south_lane + 14}] $row_height]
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
  [format "macros      3 x (%.2f x %.2f + %.2f x %.2f) = %.0f um2 (%d macros)" $macro_width $inner_height \
    $macro_width $outer_height $macro_area [llength $macros]] \
  [format "stack       %.2f + %.2f channel + %.2f = %.2f um, %.2f um with the pin halo (north)" \
    $outer_height $channel $inner_height $stack_height [expr {$stack_height + $halo_pins}]] \
  [format "stack       %.2f lane + %.2f + %.2f channel + %.2f = %.2f um, %.2f um with the pin halo (south-west)" \
    $south_lane $outer_height $south_channel $inner_height [expr {$south_lane + $south_stack_height}] \
    [expr {$south_lane + $south_stack_height + $halo_pins}]] \
  [format "north edge  %.2f corridor + 2 x %.2f + %.2f corridor + %.2f strip = %.2f um" \
    $west_corridor $macro_width $north_corridor $east_strip $min_width] \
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
# west, one above the other with their inner banks' pin edges facing, so that
# their halves of each NEXT sum meet between them. North stacks are R0: both
# banks' pins face south. The south-west stack is MX: both face north.
set tables {
  echo      *u_table_echo*      north_east
  next_low  *u_table_next_low*  south_west
  next_high *u_table_next_high* north_west
}
set stack_x(north_west) [expr {$core_left + $west_corridor}]
set stack_x(north_east) [snap_up [expr {$stack_x(north_west) + $macro_width + $north_corridor}] $site_width]
set stack_x(south_west) $core_left
foreach slot {north_west north_east} {
  set outer_y($slot) [expr {$core_top - $outer_height}]
  set inner_y($slot) [expr {$outer_y($slot) - $channel - $inner_height}]
  set stack_orient($slot) R0
}
set outer_y(south_west) [expr {$core_bottom + $south_lane}]
set inner_y(south_west) [expr {$outer_y(south_west) + $outer_height + $south_channel}]
set stack_orient(south_west) MX

proc find_bank {macros master pattern} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros of $master match $pattern"
  }
  return [lindex $found 0]
}

set stacks {}
foreach {table pattern slot} $tables {
  foreach {bank master y} [list inner $inner_master $inner_y($slot) outer $outer_master $outer_y($slot)] {
    set inst [find_bank $macros $master $pattern]
    place_macro -macro_name [$inst getName] -location [list $stack_x($slot) $y] \
      -orientation $stack_orient($slot) -exact
    $inst setPlacementStatus FIRM
    set line [format "macro %-9s %-5s %-32s %s at (%.2f %.2f)" $table $bank [$inst getName] \
      $stack_orient($slot) $stack_x($slot) $y]
    puts $line
    append derivation "\n$line"
  }
  lappend stacks $slot
}

cut_rows -halo_width_x $halo_side -halo_width_y 0 -row_min_width 14

# KEEP-OUTS
# Rows are cut with no halo above and below the macros, and hard placement
# blockages then take the inner banks' pin halos, each channel but its rows
# against the inner bank's back, and both corridors. The channel's rows lie
# on the core's row grid.
# The rows under a keep-out go too, so that no rail or rail via stands at a
# macro's pin edge, and so do their ends within the side halo of a macro
# beside it: a cell's well diagonal to a macro corner breaks NW.b1.
proc cut_rows_under {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set left [$box xMin]
    set right [$box xMax]
    set bottom [$box yMin]
    odb::dbRow_destroy $row
    set pieces {}
    if {$x0 - $left >= $site_width} {
      lappend pieces [list $left [expr {($x0 - $left) / $site_width}]]
    }
    if {$right - $x1 >= $site_width} {
      set start [expr {$left + (($x1 - $left + $site_width - 1) / $site_width) * $site_width}]
      lappend pieces [list $start [expr {($right - $start) / $site_width}]]
    }
    set index 0
    foreach piece $pieces {
      lassign $piece start sites
      odb::dbRow_create $block ${name}_$index $site $start $bottom $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}

proc keep_out {name x0 y0 x1 y1 {cut 1}} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  if {$cut} {
    cut_rows_under [dbu [expr {$x0 - $::halo_side}]] [dbu $y0] [dbu [expr {$x1 + $::halo_side}]] [dbu $y1]
  }
  set line [format "keep-out    %-24s (%.2f %.2f) to (%.2f %.2f), %.2f x %.2f um" $name $x0 $y0 $x1 $y1 \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  puts $line
  return $line
}
foreach slot $stacks {
  set x0 $stack_x($slot)
  set x1 [expr {$x0 + $macro_width}]
  if {$stack_orient($slot) eq "R0"} {
    set back [expr {$inner_y($slot) + $inner_height}]
    set rows_top [expr {$core_bottom + [snap_up [expr {$back - $core_bottom}] $row_height] + $channel_rows * $row_height}]
    append derivation "\n" [keep_out "$slot channel" $x0 $rows_top $x1 $outer_y($slot)]
    append derivation "\n" [keep_out "$slot pin halo" $x0 [expr {$inner_y($slot) - $halo_pins}] $x1 $inner_y($slot)]
  } else {
    set back $inner_y($slot)
    set rows_bottom [expr {$core_bottom + floor(($back - $core_bottom) / $row_height + 1e-9) * $row_height - $channel_rows * $row_height}]
    set outer_top [expr {$outer_y($slot) + $outer_height}]
    append derivation "\n" [keep_out "$slot channel" $x0 $outer_top $x1 $rows_bottom]
    # A soft blockage keeps global placement out of this channel's rows. The
    # south pins drew NEXT estimate registers and their buffers into them,
    # and every net from there ran the channel to its east end to turn north,
    # which overflowed the trial route. Ties and repair buffers may still go
    # into the rows.
    create_blockage -soft -region [list $x0 $rows_bottom $x1 $back]
    append derivation [format "\nsoft        %-24s (%.2f %.2f) to (%.2f %.2f), %.2f x %.2f um" "$slot channel rows" \
      $x0 $rows_bottom $x1 $back [expr {$x1 - $x0}] [expr {$back - $rows_bottom}]]
    set inner_top [expr {$inner_y($slot) + $inner_height}]
    append derivation "\n" [keep_out "$slot pin halo" $x0 $inner_top $x1 [expr {$inner_top + $halo_pins}]]
  }
}
set corridor_bottom [expr {$inner_y(north_west) - $halo_pins}]
set lane_east [expr {$stack_x(south_west) + $macro_width}]
append derivation "\n" [keep_out "south-west lane" $core_left $core_bottom $lane_east $outer_y(south_west) 0]
cut_rows_under [dbu [expr {$core_left - $halo_side}]] [dbu [expr {$core_bottom + $row_height}]] \
  [dbu [expr {$lane_east + $halo_side}]] [dbu $outer_y(south_west)]
set site [[lindex [$block getRows] 0] getSite]
set orient {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [dbu $core_bottom]} {
    set orient [$row getOrient]
    odb::dbRow_destroy $row
  }
}
set lane_row_x [expr {[dbu $core_left] + int(ceil(([dbu $release_corner_east] - [dbu $core_left]) / double([$site getWidth]))) * [$site getWidth]}]
odb::dbRow_create $block ROW_lane $site $lane_row_x [dbu $core_bottom] $orient HORIZONTAL \
  [expr {([dbu $core_right] - $lane_row_x) / [$site getWidth]}] [$site getWidth]
append derivation "\n" [keep_out "west corridor" $core_left $corridor_bottom $stack_x(north_west) $core_top]
append derivation "\n" [keep_out "north corridor" [expr {$stack_x(north_west) + $macro_width}] $corridor_bottom \
  $stack_x(north_east) $core_top]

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
# The 64-word bank's VDDARRAY! band is 21.46 um tall, so its straps are set
# from the band's placed pin shapes: a VDD strap runs along the band's middle,
# and the VSS and VDD straps every 10 um from it also cross VDD! and VSS!.
define_pdn_grid -name sram -macro -cells $inner_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

proc pin_band {inst pin} {
  set ylo ""
  set yhi ""
  foreach shape [[$inst findITerm $pin] getGeometries] {
    set box [lindex $shape 1]
    if {$ylo eq "" || [$box yMin] < $ylo} { set ylo [$box yMin] }
    if {$yhi eq "" || [$box yMax] > $yhi} { set yhi [$box yMax] }
  }
  if {$ylo eq ""} {
    error "[$inst getName] has no shapes on $pin"
  }
  return [list [microns $ylo] [microns $yhi]]
}
set strap_width 2.0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $outer_master} {
    continue
  }
  lassign [pin_band $inst VDDARRAY!] band_lo band_hi
  set inst_lo [microns [[$inst getBBox] yMin]]
  set middle [expr {($band_lo + $band_hi) / 2.0 - $inst_lo}]
  set offset [expr {fmod($middle - $strap_width / 2.0, 20.0)}]
  set name "sram_[string map {. _} [$inst getName]]"
  define_pdn_grid -name $name -macro -instances [$inst getName] -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid $name -layer Metal5 -width $strap_width -pitch 20.0 -offset $offset -starts_with POWER
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  set line [format "strap       %s: VDDARRAY! at y %.2f to %.2f, Metal5 straps from %.2f um above the macro's edge" \
    [$inst getName] $band_lo $band_hi $offset]
  puts $line
  append derivation "\n$line"
}
pdngen

# SAVE
set report [open $build/reports/floorplan.txt w]
puts $report $derivation
close $report
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
