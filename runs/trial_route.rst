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
