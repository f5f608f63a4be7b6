First placement of both levels
==============================

Both levels were floorplanned and placed at full size on the designed floorplan, with scan flops swapped in, the chains stitched by location, 5% OCV and the clock's uncertainty, and ideal clocks.

Partition
---------

The outline is derived from the synthesized cell area at its scan flops' size, 15% for the tree and repair, the three macros and 66% utilization: (411,843 x 1.15 + 451,950) / 0.66 = 1,402,379 um2.
The first run took an aspect of 1.6, which gave a partition of 1505.28 x 948.78 um and a top die of 3040.32 x 2067.66 um, an aspect of 1.470 instead of 3:2.
We then derived the partition's aspect from the die instead: with the 29.76 um channel, the 170.10 um strip and the partition's margins, width = 1.5 x height + 123.07 um.
That gives a core of 1512.00 x 929.88 um and a die of 1512.96 x 937.44 um.

=========================  ======================  ======================
figure                     aspect 1.6              aspect from the die
=========================  ======================  ======================
partition die (um)         1505.28 x 948.78        1512.96 x 937.44
top die (um)               3040.32 x 2067.66       3055.68 x 2044.98
top aspect                 1.470                   1.494
top die area (mm2)         6.29                    6.25
=========================  ======================  ======================

Placement of the partition (29,050 synthesized cells, 31,887 placed) gave 62.9% utilization of the core and these slacks at slow:

::

    setup at slow, ns                     worst      total failing
    all endpoints                         0.311      0.000      0 of 7471
    logic                                 0.311      0.000      0 of 7127
    macro read (B_DOUT to capture)        0.519      0.000      0 of 92
    macro inputs                          1.544      0.000      0 of 252

The worst logic paths run from the ``mu_*`` and ``loop_delay`` inputs (2.5 ns input delay) into the 72 LMS updaters, and from the coefficient access index to ``coef_rdata``.
The macro read path has 0.52 ns with ideal clocks, so the early macro branch of 0.2 to 0.3 ns costs the address and data inputs nothing that they lack (1.54 ns of slack).

Top
---

The strip is 45 rows (170.10 um), set by the 402 nets that cross it, not by the top's 49,000 um2 of cells, which fill 12.2% of its rows.
All 506 top flops sit on the eight chains, two or three lockup latches each, and every chain passes its partition.
Setup at slow was +0.244 ns, with the worst paths into the partitions' ``mu_next`` inputs and from the west sample register across the strip to S5.

Not checked at this stage: the clock trees, hold, routing and congestion, and IR drop with the workload's activity.
