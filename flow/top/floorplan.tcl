source [file join [file dirname [info script]] .. common outline.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

set start [clock seconds]
set results $::env(TOP_DIR)
set reports $results/reports
file mkdir $results $reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(PAIR_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(PAIR_LIB)
read_verilog $::env(TOP_NETLIST)
link_design greengage_ec
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set summary [open $reports/floorplan.rpt w]
proc note {text} {
  puts $text
  puts $::summary $text
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# SCAN FLOPS
# Every flop whose Q_N is unused becomes sg13g2_sdfrbpq_1; the rest keep Q_N in sg13g2_sdfrbp_1.
# The cells are swapped before the grid is built and the strip is sized, so that
# both see the scan netlist. SCD stays open until the chains are stitched after placement.
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set scan_flop_qn [$db findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set nets {}
  foreach pin {D CLK RESET_B Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  set name [$inst getName]
  set master [expr {[dict exists $nets Q_N] ? $scan_flop_qn : $scan_flop}]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
note "scan flops swapped in: $swapped"

# PARTITION SIZE
set site_width 0.48
set row_height 3.78
set pair_master [$db findMaster ec_pair]
set pair_width [microns [$pair_master getWidth]]
set pair_height [microns [$pair_master getHeight]]
if {[$pair_master getWidth] % round($site_width * $dbu) != 0
    || [$pair_master getHeight] % round($row_height * $dbu) != 0} {
  error "ec_pair is $pair_width x $pair_height um, off the $site_width x $row_height um grid"
}

# TOP CELL AREA
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cell_count
}

# NETS ALONG THE STRIP
# A cut across the strip beside the channels is crossed by the nets of the two
# partitions on one side and by the ports of one end. A net that reaches both
# partitions of a side, such as the settings and the memory test's injection
# fields, crosses once.
set pair_pins 0
foreach mterm [$pair_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" || [$mterm getSigType] eq "CLOCK"} {
    incr pair_pins
  }
}
set side_nets [dict create]
foreach name {u_pair0 u_pair2} {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set side_nets [$net getName] 1
    }
  }
}
set west_ports [llength [get_ports {clk_sym afe_*}]]
set east_ports [llength [get_ports dec_*]]
set cut_nets [expr {[dict size $side_nets] + max($west_ports, $east_ports)}]

# DIE
# The channel takes the widest whole number of sites under 30 um. The strip must
# hold the cells at half density, which leaves room for the clock tree, repair
# buffers and long wires, and carry the cut's nets on the horizontal Metal3 and
# Metal5 with half of their tracks, the rest going to local wiring and the grid.
set channel_width $plan_channel_width
set die_width [expr {2 * $pair_width + $channel_width}]
set strip_density 0.5
set track_pitch 0.42
set track_share 0.5
set area_height [expr {$cell_area / ($strip_density * $die_width)}]
set route_height [expr {$cut_nets * $track_pitch / (2 * $track_share)}]
set strip_rows [expr {int(ceil(max($area_height, $route_height) / $row_height))}]
if {$strip_rows > $plan_strip_rows} {
  puts "WARNING: the strip needs $strip_rows rows, more than the $plan_strip_rows that the partition's outline plans for, so the die is taller than 3:2"
}
set strip_rows [expr {max($strip_rows, $plan_strip_rows)}]
set strip_height [expr {$strip_rows * $row_height}]
set die_height [expr {2 * $pair_height + $strip_height}]
set die_area [expr {$die_width * $die_height}]
set pair_area [expr {$pair_width * $pair_height}]

note "partition ec_pair: [format %.2f $pair_width] x [format %.2f $pair_height] um, $pair_pins signal pins"
note "top cells: $cell_count, [format %.0f $cell_area] um2"
note "channel: [format %.2f $channel_width] um ([expr {round($channel_width / $site_width)}] sites)"
note "strip by area: [format %.0f $cell_area] / ($strip_density x [format %.2f $die_width]) = [format %.1f $area_height] um"
note "strip by routing: $cut_nets nets x $track_pitch / (2 x $track_share) = [format %.1f $route_height] um"
note "strip: $strip_rows rows = [format %.2f $strip_height] um"
note "die width: 2 x [format %.2f $pair_width] + [format %.2f $channel_width] = [format %.2f $die_width] um"
note "die height: 2 x [format %.2f $pair_height] + [format %.2f $strip_height] = [format %.2f $die_height] um"
note "aspect ratio: [format %.3f [expr {$die_width / $die_height}]] (3:2 is 1.500)"
note "die area: [format %.3f [expr {$die_area / 1e6}]] mm2"
note "utilization, partitions counted whole: [format %.1f [expr {100 * (4 * $pair_area + $cell_area) / $die_area}]]%"
note "utilization, partitions at their own 66%: [format %.1f [expr {100 * (0.66 * 4 * $pair_area + $cell_area) / $die_area}]]%"

# FLOORPLAN
# The core stops a row short of the north and south edges, so that no rail
# of the channel rows lies half outside the die.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# PARTITIONS
set north_y [expr {$pair_height + $strip_height}]
set east_x [expr {$pair_width + $channel_width}]
foreach {name x y orientation} [list \
    u_pair0 0       $north_y R0 \
    u_pair1 $east_x $north_y MY \
    u_pair2 0       0        MX \
    u_pair3 $east_x 0        R180] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ec_pair"} {
    error "no partition $name"
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set origin [$inst getBBox]
  if {[$origin xMin] % round($site_width * $dbu) != 0 || [$origin yMin] % round($row_height * $dbu) != 0} {
    error "$name lies off the placement grid"
  }
  note "$name [$inst getOrient] at [microns [$origin xMin]] [microns [$origin yMin]]"
}

# PARTITION PINS ON TRACKS
set off_track {}
foreach name {u_pair0 u_pair1 u_pair2 u_pair3} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set pitch [expr {round($site_width * $dbu)}]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set pitch [expr {round($track_pitch * $dbu)}]
    }
    if {$centre % $pitch != 0} {
      lappend off_track $name/[[$iterm getMTerm] getName]
    }
  }
}
note "partition pins off the top's tracks: [llength $off_track] [lrange $off_track 0 9]"

# ROWS
# One free row along each partition edge keeps the partition pins reachable.
# The channel rows stop eight sites (3.84 um) short of the partitions. A
# cell's N-well reaches 0.24 um past its left and right edges, on both sides
# of the partition's edge alike, so the wells of the channel rows and of the
# partition's outer cells stand 3.84 um apart, over the kit's 3.2 um between
# wells of different nets (NBL.c; NW.b1 asks 1.8 and NBL.d 2.2). The deck
# takes them as different nets, since they join only through the grid. At the
# strip the free row and the partition's own row of margin give 6.78 um.
set pair_gap [expr {8 * $site_width}]
cut_rows -halo_width_x $pair_gap -halo_width_y $row_height
set strip_bottom $pair_height
set strip_top $north_y
set channel_left $pair_width
set channel_right $east_x
set strip_sites 0
set channel_sites 0
foreach row [$block getRows] {
  set y [microns [[$row getBBox] yMin]]
  if {$y >= $strip_bottom && $y < $strip_top} {
    incr strip_sites [$row getSiteCount]
  } else {
    incr channel_sites [$row getSiteCount]
  }
}
set site_area [expr {$site_width * $row_height}]
note "rows: [format %.0f [expr {$strip_sites * $site_area}]] um2 in the strip, [format %.0f [expr {$channel_sites * $site_area}]] um2 in the channels"
note "strip utilization at synthesis: [format %.1f [expr {100 * $cell_area / ($strip_sites * $site_area)}]]%"

# CHANNELS
# Soft blockages keep the placer's cells out; repair buffers may still be put there.
create_blockage -soft -region [list $channel_left $strip_top $channel_right $die_height]
create_blockage -soft -region [list $channel_left 0 $channel_right $strip_bottom]

# PORTS
# Every signal pin stays at its release 1.2 shape, so that chip integration
# can take this block in place of release 1.2.
note [place_table_pins $::env(PIN_TABLE)]

# POWER GRID
# TopMetal1 pairs (VDD then VSS) repeat along the strip, and one pair is
# centred in the channels; each offset is the centre line of a pair's first
# strap. Most of the strip's drop is in the Metal1 rails between straps and
# grows with the square of their distance, so the pairs repeat every 25.2 um.
# TopMetal2 pairs cross the whole die and land on the partitions' TopMetal1
# pins. The strip's centre line lies half way between two pairs, so that no
# pair straddles the ends of the strip's straps. Every TopMetal2 line is 4.8 um
# wide: TM2.bR asks for 5 um of space only beside lines wider than 5 um, so the
# pairs keep the plain 2 um rule.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set tm1_width 4.0
set tm1_gap 2.0
set tm1_pitch 25.2
set tm1_pair [expr {2 * $tm1_width + $tm1_gap}]
set tm1_offset [expr {fmod($die_width / 2 - $tm1_pair / 2 + $tm1_width / 2, $tm1_pitch)}]
set tm2_width 4.8
set tm2_gap 3.0
set tm2_pitch 37.8
set tm2_pair [expr {2 * $tm2_width + $tm2_gap}]
set strip_centre [expr {$strip_bottom + $strip_height / 2}]
set tm2_offset [expr {fmod($strip_centre + ($tm2_pitch - $tm2_pair + $tm2_width) / 2, $tm2_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_gap \
  -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_gap \
  -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

define_pdn_grid -name pairs -macro -cells ec_pair -halo [list $pair_gap 2.0 $pair_gap 2.0]
add_pdn_connect -grid pairs -layers {TopMetal1 TopMetal2}

# A partition view whose TopMetal1 pins come without an obstruction on that
# layer lets the grid run straps across them. Temporary obstructions, 2 um
# larger than each partition, keep the straps off.
set tm1 [[$db getTech] findLayer TopMetal1]
set keepouts {}
set clearance [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ec_pair"} {
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $tm1 \
      [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# TM2.bR
set widest 0.0
set tm2 [[$db getTech] findLayer TopMetal2]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} {
        set widest [expr {max($widest, [microns [expr {min([$box getDX], [$box getDY])}]])}]
      }
    }
  }
}
note "widest TopMetal2 line: [format %.2f $widest] um"
if {$widest > 5.0} {
  error "TopMetal2 lines wider than 5 um need 5 um of space (TM2.bR)"
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
note "runtime: [expr {[clock seconds] - $start}] s"
close $summary
