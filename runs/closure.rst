Closure on the frozen outline
=============================

The first whole sign-off (commit 371bc84, first_signoff.rst) met setup and hold at both levels, but neither level passed the whole command, and the partition sat at 63.4% utilization.
We froze the outline at 66%, laid out both levels on it and fixed the open items by class.
Each section gives the failing lines, the cause, the fix and the figures before and after.

Outline at 66%
--------------

The routed partition held 439,691 um2 of cells and 451,950 um2 of macros at the RTL freeze.
Over 0.66 that is 1,350,971 um2 of core.
The floorplan's derivation for a 3:2 die (a 29.76 um channel, a 170.10 um strip and the partition's own margins of one site and one row) gives a height of 908.9 um, which rounds to 240 rows, and a width of 3091 sites.
``PAIR_CORE_SIZE`` in flow/pair.mk now holds that core, 1483.68 x 907.20 um, and the floorplan takes it in place of its own derivation.

.. list-table::
   :header-rows: 1

   * - figure
     - 371bc84
     - frozen outline
   * - partition core, um
     - 1512.00 x 929.88
     - 1483.68 x 907.20
   * - partition die, um2
     - 1,418,319
     - 1,358,089 (goal at most 1,363,100)
   * - partition utilization, routed
     - 63.4%
     - 66.2%
   * - top die, um
     - 3055.68 x 2044.98
     - 2999.04 x 1999.62
   * - top die, um2
     - 6,248,808
     - 5,996,940 (goal at most 6,018,000)
   * - partition setup at slow / hold at fast, flow's own report
     - +0.278 / +0.138 ns
     - +0.310 / +0.138 ns
   * - partition router violations, antennas
     - 0, 0
     - 0, 0

The partition routed clean at the first attempt, so no change to pins, halos or density screens was needed.
The placement density is in doc/images/ec_pair_density.png (``make pictures``, bins of 15.12 um).
Apart from the SRAM tables (counted full), 39% of the bins lie between 50% and 70% and 6% between 70% and 80%, with a few bins over 80% near the middle of the logic.

Well spacing at the top
-----------------------

The top's deck reported 2,212 markers (NW.b1 738, NBL.d 1,228, NBL.c 246), all at x = 1513.20 and 1542.48 um, where the channel rows meet the partitions.

::

    5.1.NW.b1 : Min. PWell width between NWell regions (different net)  is 1.8 um
    5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um
    5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um

A cell's N-well reaches 0.24 um beyond its left and right edges.
The partition's core stops 0.48 um inside its die, and the channel rows started two sites (0.96 um) outside it, so the wells of the two sides stood 0.96 um apart.
The deck takes them as different nets, because they join only through the supply grid.
The channel rows now stop eight sites (3.84 um) short of the partitions, which leaves 3.84 um between wells, over the largest of the three spacings.
At the strip, the free row along each partition edge and the partition's own row of margin leave 6.78 um.
The channel keeps its 29.76 um width, with 22.08 um of rows.

Port buffer at the top
----------------------

The first layout on the frozen outline failed one electrical item at the top.

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_in_valid

Timing repair after the clock tree had removed the buffer that placement put behind cfg_in_valid and hung a NAND3 on the port net.
The port nets are now marked dont_touch after port buffering, so that repair puts its hold buffers behind the port buffer.
cfg_in_valid then drives only its buffer, and the top's slack stayed within 0.03 ns.

Crossings
---------

Both levels failed ``crossings:unlisted/func`` because no ``[[crossing]]`` entry had been written.
The entries now cover every raw reset (scheme reset, two stages, mode func), the clk_mgmt request and clk_sym acknowledge (synchroniser) and the held words of both directions (qualified), each with its section of the specification.
At the top the partitions' ``rst_n`` pins have no flop behind them in the top's netlist, since the synchronizer lies inside the partition.
The check refused scheme reset there ("rst_pair_n[0] reaches u_pair0.rst_n, which is no flip-flop"), so that entry is scheme other and is printed as not verified.
The partition's own run judges the synchronizer behind the pin.
The SDC's exceptions already said the same (a maximum delay of one period of the receiving clock and no hold check).

Scan at the top
---------------

equiv and rtl failed at the top on eight unmatched macro inputs, ``u_pair0/scan_in[0]`` to ``u_pair3/scan_in[1]``.
The layout feeds each from the top's chain segment through a lockup latch, where the RTL takes it from a scan_in port.
Naming those pins among the ``[[inserted]]`` ports was refused ("matches no port of the final netlist").
They are now held at 0 in both designs, which is sound because the partition's own equiv and rtl checks prove its registers and outputs independent of ``scan_in`` with ``scan_en`` held low.
With that, equiv passes 6 of 6 items and rtl passes, with no register left undecided (48 of 511 next states were undecided before).
structure now allows the 20 lockup latches (``scan_lockup_*``), whose count differs from the 19 of the earlier layout because the chains are stitched by location.

Gate-level latency run
----------------------

The scan-clocking section of the latency run failed gatesim at both levels.
scan_clocking.rst gives the cause and the change.
Both levels then passed gatesim, 24 of 24 items, on the synthesized and final netlists.

First whole pass
----------------

With the changes above, a clean clone of commit 66d175c passed the whole command at both levels with ``--record``.

::

    SIGNOFF PASS ec_pair: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS greengage_ec: 32 passed; not applicable: frozen, record

At the top, drc passed with no marker, so the well spacing above is settled, and levels and both die-area goals passed.
The partition took 891 s and the top 1498 s (of which 549 s drc), with 10 and 12 jobs.

Flat timing at slow
-------------------

The project's own flat timing check then failed at the slow corner.

::

    func   slow  setup         20898    -0.002     -0.007        4 FAIL

The four endpoints are ``u_table_refresh.write_echo[5]`` in each partition, at the end of the word computation of the refresh unit.
A session with the slow corner alone reads that path at -0.002 ns on the flow's own extraction, where the flow's two-corner session read +0.31 ns.
Sign-off had passed with its own extraction.
We traced the difference to the two-corner session, whose slow-corner stage delays on this path come out about 3% shorter.
Setup is now repaired to a margin of 0.35 ns behind the clock tree, which covers that difference on the longest paths.

.. list-table::
   :header-rows: 1

   * - figure
     - repair to 0
     - repair to 0.35 ns
   * - flow's partition setup at slow (two-corner session)
     - +0.310 ns
     - +0.461 ns
   * - flat setup at slow, own check
     - -0.002 ns, 4 endpoints
     - +0.155 ns
   * - flat hold at fast, own check
     - +0.092 ns
     - +0.070 ns
   * - partition utilization, routed
     - 66.2%
     - 66.3%
   * - router and antenna violations
     - 0 and 0
     - 0 and 0

The cause inside the two-corner session was not found, so every figure that the flow prints for the slow corner should be read as a few percent optimistic.

Top after the partition repair
------------------------------

The first release run (commit af0ff9a) passed the partition, but the top, laid out again around the repaired partition, failed two checks.

::

    fail reset/rst_sym_n: rst_sym_n to u_rst_sym.meta_n: stage 1 of 2 (u_rst_sym.meta_n) must feed one
         flip-flop of its own clock and nothing else, and feeds scan_lockup_6_2, u_rst_sym.sync_n
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_mgmt_delay2022/X 17 (at most 8)

The top's segments are stitched by location, one clock tree after another, with a lockup latch at each change of tree.
Only the end of a segment was kept off a synchronizer's first stage, so the walk of one tree could still end on ``u_rst_sym.meta_n`` just ahead of a lockup latch.
Every tree's walk now ends on a flop that is not a first stage.

The shift balance delays the clk_mgmt tree behind its mux until its registers meet the top's clk_sym registers.
With the new partition views it needed delay cells for the first time, and it put one cell in front of all 17 loads of the mux.
The loads now go in groups of eight, one delay cell each.
On the rebuilt top, crossings (8 of 8), electrical (19 of 19), structure, equiv, clocks and slack passed in a run with ``--only``.

Release
-------

From a clean checkout of commit 637b4dd, which adds the record of the caf1595 layouts, ``make signoff`` and then ``--release`` at both levels gave these verdicts.

::

    SIGNOFF PASS ec_pair: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS greengage_ec: 33 passed; not applicable: frozen
    SIGNOFF PASS ec_pair: 32 passed; not applicable: frozen, levels        (--release, 522 s)
    SIGNOFF PASS greengage_ec: 33 passed; not applicable: frozen           (--release, 562 s)

The record check compared 19 figures at each level with runs/signoff.csv and passed.
runs/signoff_figures.rst holds sign-off's slack per mode and corner, IR drop per rail and the clock figures of that run, and doc/stop_restart_reset_gates.rst its gate-level stop and reset runs.
