greengage-ec release notes
==========================

Release 1.0
-----------

Release 1.0 is the first hand-off of the echo and NEXT canceller as a hard block.
It holds the routed block ``greengage_ec`` with its four copies of the partition ``ec_pair``, the constraints of the ``func`` and ``shift`` modes, the partition's LEF and Liberty views, and the results of the testbench and of timing for the stop, restart and reset behaviour.
The README names the release commit and the runs that its figures come from.

What it contains
~~~~~~~~~~~~~~~~

- The RTL frozen at commit 371bc84, unchanged since, with the reference model and the testbench of twelve runs.
- The partition on its frozen outline, a core of 1483.68 x 907.20 um at 66% utilization, and the top on a 2999.04 x 1999.62 um die (3:2, 5.997 mm2).
- Full scan in eight chains with lockup latches, two chains through each partition.
- ``make handoff``, which builds both levels and collects the routed databases, DEFs, netlists, SPEF per corner, views, constraints and GDS with a manifest of sizes and checksums.
- The integration notes, the stop, restart and reset report and the timing figures per level, mode and corner.

Changes since the first full layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The partition core is frozen at 66% of the routed area (was 63.4%), and the die shrinks from 6.25 to 6.00 mm2.
- The top's channel rows stop 3.84 um from the partitions, which clears the well-spacing markers of the first top DRC.
- The top's port nets are kept from later repair, so that every port meets a buffer.
- The partition's setup is repaired to 0.35 ns behind the clock tree, since the flow's two-corner session reads slow paths a few percent fast.
- The latency run's scan-clocking section captures with ``scan_en`` low, which the netlists obey as the RTL does.
- The sign-off configuration lists every crossing, the lockup latches, the stitched partition scan inputs, the committed views and two faults of the block's own.

Known limitations
~~~~~~~~~~~~~~~~~

- The SPEF corners of the flow are scaled from one nominal extraction (capacitance 1.12 and 0.88), as the kit's extraction rules are nominal only.
- The four constraint files source the sign-off command's SDC helpers, so they are not self-contained outside this machine.
- Capture with ``scan_mode`` high and ``scan_en`` low is simulated by the testbench but not timed as a mode of its own.
- The clock muxes' and gates' scan paths are checked by the scan-shift simulation, not by the testbench, and a fault in the clk_mgmt clock mux passes the latency run's scan section.
- The partition reset crossing at the top is listed as scheme other and is not verified there; the partition's own run verifies its synchronizer.

The README lists every open item with its reason.
