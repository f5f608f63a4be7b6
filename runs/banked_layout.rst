Layout of the banked partition
==============================

The partition's first layout with the banked tables followed the trial global route (Trial global route of the banked floorplan).
Each step below is one layout run of the partition, judged at the router's reports and then by sign-off's layout checks at the partition before closure, since the kit's 256x32 and 64x32 macros had not been through sign-off's DRC and LVS in this design.
Timing closed at the first run, so the work went into the router's and the decks' markers.

First routed partition
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router violations
     - antenna violations
     - setup at slow, hold at fast
     - sign-off
   * - 1
     - the floorplan of the trial route, rows cut with no halo above and below the macros
     - 54 (25 cut spacing, 16 metal spacing, 13 shorts, all VDD rail vias at the outer banks' pin edges)
     - 48 (long Metal5 wires of the outer banks' nets)
     - +0.257 ns, +0.117 ns
     - not run
   * - 2
     - rows under every keep-out cut, antennas repaired again after detailed routing
     - 0
     - 0
     - +0.323 ns, +0.121 ns
     - LVS passes; DRC: 5 markers of NW.b1 (PWell width between NWell regions) at the stacks' east ends
   * - 3
     - row ends within the side halo of a bank cut too, and each 64-word bank's VDD strap on its ``VDDARRAY!`` band's middle
     - 0
     - 0
     - +0.320 ns, +0.129 ns
     - the partition's whole run: DRC and LVS pass, 29 passed, open only on the views, the pending row and the record

Run 1's via markers sit at y = 82.4 to 83.3 um and 835 to 836 um, at the pin edges of the three 64-word banks, where a row just outside the macro put its rail and the rail's via stack to TopMetal1 next to the macro's pins.
The keep-outs had taken the cells but not the rows, so run 2 removes every row under a keep-out.
Its NW.b1 markers were at (1451.21, 674.07), (703.38, 83.61) and (703.61, 82.73) um, cells placed right at a bank's corner where the cut rows ended flush with the macro; run 3 cuts those row ends back by the 5 um side halo that the macro sides already had.

A whole run of the layout of commit c32b751 then passed every check of sign-off at both levels but the record, and the project's LEF compare found one of the partition's TopMetal1 VSS pin shapes (x = 695.75 um) ending at y = 3.56 um where release 1.2's ends at 3.15 um: the lane's row under it had gone with the other lane rows, and the strap ends on that row's rail.
From commit f5dcc93 the lane is two rows, its upper row cut and its bottom row kept east of x = 690.97 um, where release 1.2's south-west macro and its halo ended, so that every supply pin shape ends as release 1.2's does.
The layout after that change keeps the router's figures (0 violations, 0 antennas) and met timing at +0.302 ns setup and +0.114 ns hold.

Release 2.1's router had no antenna violations after its one repair at global route. Here 48 nets broke the ratio on routed Metal5 along the channels, so the route stage checks again after detailed routing and repairs and reroutes up to three times. Run 2 needed none of those rounds after the row change, and neither did run 3.

Paths into and out of the banks (B4)
------------------------------------

``make macro-paths`` times the routed partition in ``func`` at slow with the sign-off derates, on the layout of commit ed7f039 (the layout of the release).
Worst setup slack by pin group over the three tables, in ns:

================  ================  ==================
pin group         256-word banks    64-word banks
================  ================  ==================
``A_ADDR``        5.277             4.838
``A_DIN``         6.329             5.711
``A_WEN``         4.220             4.205
``B_ADDR``        0.849             0.766
``B_REN``         1.183             0.844
``B_DOUT`` read   1.609             0.547
================  ================  ==================

The worst read is the south-west stack's 64-word bank, whose data run the whole channel to its east end (bit 0):

::

   0.00    0.76 ^ u_table_next_low.u_bank_high/B_CLK (RM_IHPSG13_2P_64x32_c2)
   5.59    6.35 ^ u_table_next_low.u_bank_high/B_DOUT[0] (RM_IHPSG13_2P_64x32_c2)
   0.33    6.68 v rebuffer708/Y (sg13g2_inv_2)
   0.70    7.38 ^ rebuffer707/Y (sg13g2_inv_2)
   0.29    7.67 v _47278_/Y (sg13g2_a22oi_1)
   0.11    7.78 ^ _47279_/Y (sg13g2_inv_1)
   0.00    7.78 ^ u_table_next_low.capture_q[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)

The read enables, now the driven pin of port B, have 0.84 ns at worst, the read addresses 0.77 ns, and the read data 0.55 ns with two repeaters along the channel and the bank select in front of the capture register.
The macro branches lead their capture registers by 0.21 to 0.37 ns at slow (the partition's tree report).
Both sides of that lead keep more than 0.5 ns, so the lead was left as release 2.1 set it; moving it would trade the read's slack for the addresses' and enables'.
On the first layouts (commit c32b751) the same report read 0.90 ns for the worst read and 0.83 ns for the enables; the two-row lane moved the south-west stack 3.78 um and the channel's repeaters with it.

Clocks
------

=================================================  ====================  ====================
figure                                             release 2.1           release 3.0
=================================================  ====================  ====================
partition port skew at slow (sign-off)             \-                    0.146 ns
partition insertion at slow, mean (sign-off)       0.958 ns              0.937 ns
partition clock-pin slew at typical (sign-off)     102.8 ps              110.3 ps
block insertion and skew at slow                   2.498 and 0.420 ns    2.449 and 0.553 ns
block insertion and skew at fast                   1.079 and 0.234 ns    1.067 and 0.260 ns
arrival at the top's registers, slow               2.321 ns              2.289 ns
arrival at the top's registers, fast               0.964 ns              0.944 ns
=================================================  ====================  ====================

The release 3.0 figures come from the recorded run of commit ed7f039 (sign-off's clocks check and ``make clock-report-top``); release 2.1's from its records, which do not hold its port skew.
The partition has twelve macro clock pins where it had six, each with its own branch.
A first top on the banked partition (commit 3ff709e) read 2.425 ns at slow: the top's balancing had added a delay cell to the top's registers whose delay was up to 0.04 ns more than the gap to the partitions.
The balancing of the top against the partitions now takes only cells that fit the gap, which puts the block's port registers within 0.04 ns of release 1.2's 2.321 and 0.966 ns.

Block views against the routed top
----------------------------------

``make view-check-top`` holds each mode's Liberty views to the routed top within 0.025 ns at slow, typical and fast.
On the layouts of commit c32b751 it passed all 168 comparisons. On the layouts of commit ed7f039 (the two-row lane) it fails five, all on the hold of ``cfg_in_valid``:

::

   FAIL func    slow  ``cfg_*`` inputs       hold      -0.0397 ns at cfg_in_valid, beyond 0.025 ns
   FAIL shift   slow  ``cfg_*`` inputs       hold      -0.0403 ns at cfg_in_valid, beyond 0.025 ns
   FAIL shift   typ   ``cfg_*`` inputs       hold      -0.0252 ns at cfg_in_valid, beyond 0.025 ns
   FAIL capture slow  ``cfg_*`` inputs       hold      -0.0403 ns at cfg_in_valid, beyond 0.025 ns
   FAIL capture typ   ``cfg_*`` inputs       hold      -0.0252 ns at cfg_in_valid, beyond 0.025 ns

The view asks the input to arrive no earlier than 2.0169 ns after the ``clk_mgmt`` edge at slow, where the routed top, timed by the sign-off timer, needs 1.9772 ns: the view is 0.04 ns more demanding than the block, on the safe side for the chip.
The cause is the timers, not the abstraction. The router's timer writes the views, and on the routed top it reads the same worst hold path (``cfg_in_valid`` through ``input970``, ``_2237_``, ``_2689_``, ``rebuffer583``, ``_2695_`` and ``_2696_`` to ``u_cfg_packet.collect_address_high[1]``) with a slack of 0.6188 ns against the sign-off timer's 0.6577 ns.
Of the 0.039 ns, 0.033 ns is the one cell ``_2695_`` (sg13g2_a22oi_1), 0.0857 ns against 0.1188 ns at the same input slew and load: the kit's Liberty gives that cell state-dependent arcs (``when`` conditions) beside its default arcs, and the router's timer takes the smallest of them for the early path where the sign-off timer does not.
The sign-off timer's own model writer, tried in its place on the same inputs, is no replacement: its view has one clock-to-output arc an output, without the early arcs, and scalar constraints, whose hold at this port (1.748 ns, fall) lies 0.18 ns below the routed top's.
Release 4.2 read release 4.1's path on the same port cell by cell in both timers, with its arcs and delay calculation, and found another cause there: both timers take the same arcs, and the router's timer takes a term off the early delay of a gate whose two inputs carry one signal, which the sign-off timer does not (run record "Block views under the sign-off timer's rule"). Whether ``_2695_`` above had two such inputs was not read, so the state-dependent arcs named here as the cause were inferred from the delays, not shown.
The check stays as it is, and the landing checks run it as a listed miss that must fail on these five lines alone and fails the landing if it passes (``scripts/check.sh``, ``known_miss``). That wrapper was seen to count a matching failure as the miss and to fail the landing on a failure of another line, on a crash and on a pass. Release 4.2's views pass the check, and the wrapper was removed then.
