Trial global route of the banked floorplan
==========================================

Release 3.0 replaces each table's 512x32 macro by a stack of a 256-word bank
(inner, pins facing the logic) and a 64-word bank (outer, on the partition's
edge, pins facing the inner bank's back across a pin channel). No routing
layer crosses a macro from north to south, so the outer banks' nets run along
their channel on Metal3 and Metal5 and turn to the logic in corridors beside
the stacks. The trial global route (``make trial-route-pair``: the placed
partition, before the clock tree, with the routing stage's layer settings)
set the channel and corridor widths before any other layout work.

Each trial is the banked RTL's synthesis (27,016 cells), placed on the frozen
outline of 1,483.68 x 907.20 um with the release 1.2 pins. Overflow is the
router's final total, in tracks, and the regions are the congestion report's
gcell edges gathered by 50 um.

.. list-table::
   :header-rows: 1

   * - trial
     - channels (north, south-west)
     - corridors (west, north), east strip
     - Metal2, Metal3 adjustment
     - overflow
     - where
   * - 1
     - 24, 24
     - 12, 25, 40.7
     - 0.65, 0.5 (release 2.1)
     - 132
     - west corridor (76), south-west channel's east end (33), north corridor (19)
   * - 2
     - 24, 24
     - 12, 25, 40.7
     - 0.65, 0.5, and 0.15 over every keep-out by region
     - 473
     - the same regions, worse: a region adjustment adds to the layer's, so it cannot give a keep-out more room
   * - 3
     - 24, 24
     - 12, 25, 40.7
     - 0.4, 0.4
     - 42
     - south-west channel's east end (23), north corridor (19)
   * - 4
     - 24, 30
     - 12, 28, 37
     - 0.4, 0.4
     - 13
     - south-west channel's east end (9), north corridor (4)
   * - 5
     - 24, 34
     - 12, 30, 35
     - 0.4, 0.4
     - 19
     - one track short along the north corridor's middle gcell column
   * - 6
     - 24, 34
     - 12, 33, 32
     - 0.4, 0.4
     - 0
     - none

Causes, read from the congestion report and the picture:

- Release 1.2's pins start 696.38 um from the die's west edge, under the east
  end of the south-west stack (702.83 um wide). That stack stands one row
  (3.78 um) up in these trials, and the lane below it is kept free of cells for
  those five pins. The layout later set the lane at two rows (Layout of the
  banked partition), which no trial here depends on.
- Every outer net of the south-west stack leaves its channel at the east end,
  since the west end is the die's edge: about 80 nets on Metal3 and Metal5 in
  the last 15 um before the mouth. 24 um held about 60 of them; 34 um holds
  all.
- The north corridor takes the east half of the north-west stack's outer nets
  and the west half of the north-east stack's, about 80, on Metal2 and
  Metal4. At 25 um with Metal2 held back by 0.65 it had about 62 tracks.
- The west corridor, 12 um, takes the other half of the north-west stack's;
  it routes once Metal2 is held back by 0.4 instead of 0.65. In the
  corridors and channels no cell needs Metal2 for pin access.

Settings kept (``flow/pair/floorplan.tcl``, ``flow/pair/route.tcl``): north
channels 24 um with two rows, south-west channel 34 um with two rows, west
corridor 12 um, north corridor 33 um, east strip 32 um, south-west lane 3.78
um (7.56 um from commit f5dcc93), Metal2 and Metal3 held back by 0.4. The rows between the north stacks and
the south-west stack lose 46 um of height against release 2.1 (397.7 um
against 443.7 um; 394.0 um with the two-row lane). The north-west table keeps its banks, so keeping its 512x32 macro, the
fallback for a floorplan that would not route, was not needed.

Trial 6, total wire length 2,131,074 um, no gcell edge over capacity:

.. image:: ../doc/images/ec_pair_trial_route.png
   :width: 100%

The picture (``scripts/congestion_picture.py``) draws the placed cells in
blue, the macros in grey and the placement keep-outs in yellow; overflowing
gcell edges would be drawn orange to red.

Release 4.1: the south-west channel's rows
------------------------------------------

Release 4.0's final placement overflowed the trial route by 72 tracks on 46 gcell edges of Metal3 and Metal5, all inside the south-west channel in its last 115 um before the east end (x = 590 to 705 um, y = 79 to 122 um).
The congestion report named more nets there than the outer bank's.
Global placement had put 18 of the 30 ``est_next`` registers of the NEXT estimates, their buffers and some reset tree leaves into the channel's two rows, which lie inside the box of each net from the NEXT logic north of the inner bank to the estimate pins on the south edge (x = 1225 to 1297 um).
No layer crosses the inner bank from south to north, so each net of these cells ran along the channel to its east end before it could turn north.

A soft blockage now covers the south-west channel's rows (``flow/pair/floorplan.tcl``).
Global placement leaves them empty, and ties, repair buffers and clock cells can still be placed there, as on the top's channels.
The floorplan report gives it as::

   soft        south_west channel rows  (0.48 109.62) to (703.31 120.21), 702.83 x 10.59 um

Counted in ``2_place.odb`` of ``make place-pair``, the rows held 140 cells before the change (38 ties, 18 registers, 84 buffers and gates) and 83 after (38 ties, 44 buffers on the outer bank's nets and one other cell).
The north channels' rows hold no cell with a net beyond their inner bank, so they are left as they were.

The ideas were tried with 3a09d92's scripts and the blockage set by hand in the floorplan script.
Setup is at slow with ideal clocks after the placement's own repair, which runs only where an endpoint fails, so a row without a repair reads lower.

.. list-table::
   :header-rows: 1

   * - blockage over the south-west channel's rows
     - overflow, tracks
     - total demand
     - setup after placement, ns
   * - none (3a09d92)
     - 72
     - 239,820 (28.85%)
     - +0.396, repaired from -0.146
   * - partial, 10% density
     - 8
     - 243,046 (29.24%)
     - +0.277, repaired from -0.156
   * - partial, 30% density
     - 8
     - 241,019 (29.00%)
     - +0.176, repaired from -0.086
   * - partial, 50% density
     - 8
     - 240,372 (28.92%)
     - +0.019, repaired from -0.176
   * - soft, the east 100 um only
     - 163
     - 240,933 (28.99%)
     - +0.325, repaired from -0.120
   * - soft, the west 600 um
     - 0
     - 236,586 (28.46%)
     - +0.100, no repair
   * - soft, the whole channel (kept)
     - 0
     - 236,994 (28.51%)
     - +0.002, no repair
   * - soft, and the north channels' rows too
     - 0
     - 237,134 (28.53%)
     - +0.333, repaired from -0.007
   * - hard, the whole channel
     - 0
     - 236,024 (28.39%)
     - +0.341, repaired from -1.324

Partial blockages leave room that the repairs fill again.
A soft blockage over the east end alone leaves the rest of the rows to the placer and more than doubles the overflow, still in the channel.
A hard blockage also keeps the outer bank's ties out of their rows, fails the floorplan check that the channel keeps two rows free of keep-outs, and leaves the placement at -1.324 ns before repair.
The west 600 um routes as well as the whole channel, and we kept the whole channel because it needs no length of its own to be chosen.

The change was also tried with the placer's seed set to 2, 3 and 4 by hand.
Before it the south-west channel overflowed with every seed (156, 14 and 102 tracks).
After it the channel is clear with every seed, while seed 2 left 19 tracks on the west corridor (one on each of 19 edges) and seed 4 two tracks in the logic.
The flow keeps the placer's default seed.

Results
~~~~~~~

Release 4.1's partition with and without the blockage, from ``make final-pair trial-route-pair`` on 898759e as committed and on 898759e with this record's floorplan, route stage and picture changes (the route stage only empties its congestion report first).
3a09d92, the commit before the clock plan's grouping limits, gave setup +0.084 to +0.289 ns, hold +0.097 to +0.128 ns and mean insertion 0.948 to 0.935 ns for the same change.

=====================================  ====================  ====================
figure                                 898759e               with the blockage
=====================================  ====================  ====================
trial route overflow                   72 tracks, 46 edges   0
trial route total demand               239,820 (28.85%)      236,994 (28.51%)
trial route wire length                2,348,929 um          2,328,035 um
route stage global route overflow      99 tracks             0
cells after placement                  32,299                32,271
utilization after placement            66.9%                 67.1%
setup at slow                          +0.278 ns             +0.251 ns
hold at fast                           +0.106 ns             +0.114 ns
mean insertion at slow                 0.950 ns              0.947 ns
insertion at slow, min to max          0.693 to 1.118 ns     0.682 to 1.148 ns
router violations, antennas            0, 0                  0, 0
cells after routing                    33,353                33,331
utilization after routing              68.0%                 68.1%
routed wire length                     1,786,184 um          1,761,712 um
=====================================  ====================  ====================

The latest registers at slow are coefficient words of ``g_next[1]`` in the logic in both, far from the channel.
The clock plan grouped a slightly different placement, and its widest branch now spans 631 um against 542 um (``reports/cts_plan.txt``), which goes with the 0.04 ns of extra skew.
Sign-off's placement, routing, antenna, slack, electrical and clocks checks (``signoff run signoff/ec_pair.toml --only``) passed on that layout, with a clock latency of 0.947 ns at slow and, by its own timing, setup +0.267 ns and hold +0.114 ns.
The trial route's overflow is still read by hand, since no check of ``make check`` or ``make signoff`` holds it at 0.

The top was built on each partition with ``make views-pair final-top views-top gds-top clock-report-top``, then ``make flat-timing clock-arrival view-check-top`` was run.

=====================================  ====================  ====================
figure                                 898759e               with the blockage
=====================================  ====================  ====================
flat hold at fast, func                +0.100 ns             +0.066 ns
flat hold at fast, shift and capture   +0.101 ns             +0.067 ns
top registers' mean arrival, slow      2.332 ns              2.162 ns
top registers' mean arrival, fast      0.982 ns              0.927 ns
``make clock-arrival``                 passes                fails at slow
``make view-check-top``                3 of 168 fail         3 of 168 fail
=====================================  ====================  ====================

The flat hold stays above the +0.050 ns that release 4.1 asks.
The top's registers moved 0.17 ns earlier at slow, past the 0.1 ns that ``make clock-arrival`` allows against release 1.2's 2.321 ns, so ``make check`` fails there with this change.
The partition's clock view moved little (0.486 to 1.007 ns at slow with the blockage, 0.504 to 0.983 ns without), but the top's datapath leaf tree came out 0.107 ns earlier on the new placement, so the free-running branch took one delay cell in place of two, and the top's registers then lay within a delay cell of the partitions and got none.
The failures of ``make view-check-top`` (``cfg_in_valid`` hold at slow, 0.031 to 0.034 ns beyond 0.025 ns) are the same in both builds.

On a5018c4's clock plan the partition stops in its clock tree stage with the blockage.
The three other west banks take the free slots of the root that serves the west, and ``u_table_next_low.u_bank_low`` is left with the clock pin's net alone, whose best branch leads its capture registers by 0.321 ns, over the 0.3 ns allowed.
The plan groups this placement into 17 branches where a5018c4's own placement gives 16.
a5018c4 alone stops the same way with the placer's seed set to 4 by hand (0.314 ns), and a blockage ending at x = 600 um passes by 8 ps (0.292 ns) where one ending at 603.31 um stops at 0.194 ns, so the margin lies with the macro branches' choice of nets and not with this floorplan.
Without the blockage a5018c4 gives 72 tracks of trial route overflow, setup +0.226 ns, hold +0.135 ns, mean insertion 0.972 ns, flat hold +0.134 ns and the top registers at 2.274 ns.
