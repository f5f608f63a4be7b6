Spare cells
===========

We added spare gates at both levels so that either can take a metal-only change (specification, Spare cells).
The figures below come from two builds of commit 5f6ec93 with THREADS=4, one as committed (before) and one with this change applied (after), each from synthesis through GDS with `make final-pair views-pair final-top gds-top`.
The top of each build was placed against the partition views of the same build.

Placement makes the groups right after the first global placement (after the scan stitch, and in the partition after the tie repair), lists them in ``build/LEVEL/spares.tsv`` and marks cells and tie nets dont_touch.
The detailed placer then legalizes them with the rest.
After routing, the cells of each group lie within 37.4 x 18.9 um in the partition and 24.5 x 7.6 um at the top.
Two builds of the same inputs gave the same final DEF at both levels.

Counts
------

=================  =======  ============
cell               ec_pair  greengage_ec
=================  =======  ============
sg13g2_inv_1       64       8
sg13g2_buf_2       32       4
sg13g2_nand2_1     64       8
sg13g2_nor2_1      64       8
sg13g2_a21oi_1     32       4
sg13g2_o21ai_1     32       4
sg13g2_mux2_1      32       4
sg13g2_sdfrbpq_1   32       4
spare gates        352      44
sg13g2_tielo       128      16
groups             32       4
area (um2)         5,690    711
=================  =======  ============

Each partition copy carries its own 352 gates, so the block holds 4 x 352 + 44 = 1,452.

Area and timing
---------------

Cells are the logic without spares and ties, as the flow's area reports and ``make utilization`` now count them.
Slack is from the flow's final reports (setup at slow, hold at fast, in ns).

==========================  ==========  ==========  ============  ============
figure                      ec_pair     ec_pair     greengage_ec  greengage_ec
                            before      after       before        after
==========================  ==========  ==========  ============  ============
logic cells, routed         32,858      32,848      4,425         4,431
logic cell area (um2)       440,992     443,149     66,556        66,534
spares and ties             0           480         0             60
utilization, placed         65.8%       66.2%
utilization, routed         66.3%       66.9%       60.9%         61.4%
setup WNS                   +0.461      +0.485      +0.840        +0.890
hold WNS                    +0.137      +0.134      +0.110        +0.100
==========================  ==========  ==========  ============  ============

The top's utilization is that of its contents, partitions counted by their cells (``make utilization``).
Of the partition's 0.6 points, the spares take 0.42 and the rest is repair that moved with the new placement.

Sign-off's own figures for the new layouts (runs of ``--only``, see below) against release 1.0:

==============  ======================  ======================
figure          ec_pair, release / new  greengage_ec, release / new
==============  ======================  ======================
setup slack     +0.482 / +0.515         +0.946 / +1.005
hold slack      +0.132 / +0.130         +0.100 / +0.094
placed cells    32,859 / 33,328         4,433 / 4,491
cell area       440,999 / 448,839       66,690 / 67,245
==============  ======================  ======================

Sign-off counts spares among its placed cells and cell area.
The router's own check found no violation and no antenna after fill at either level, before and after.

Keeping the spares
------------------

``make spares`` reads each level's routed DEF and the list from placement.
It fails if a listed spare is missing or has another master, if a spare input is on no net or on a net without one of the group's ties, if a tie drives more than 8 pins, or if a spare output drives a net.
Run on the DEFs of every stage, it found all 480 and all 60 spares tied and open after placement, the tree and its repair, routing with the hold repair and fill, and in the final database:

::

   ec_pair: 32 groups, 352 spare gates and 128 ties listed, 480 found; 32848 logic cells, spares 1.07% of them
   PASS ec_pair: 0 faults in 480 spares (build/ec_pair/final.def)
   greengage_ec: 4 groups, 44 spare gates and 16 ties listed, 60 found; 4431 logic cells, spares 0.99% of them
   PASS greengage_ec: 0 faults in 60 spares (build/greengage_ec/final.def)

The check was seen to fail three times.
``make spares-bad`` writes a copy of each routed DEF without spare_00_flop0, and one with spare_00_nand20/A off its tie, and both levels fail on both copies.
A partition database with spare_17_mux20 removed by the router's database commands, and written as DEF, failed too:

::

   spare_17_mux20 (sg13g2_mux2_1) is missing
   FAIL ec_pair: 1 faults in 480 spares (build/scratch/bad_db/ec_pair/final.def)

The machine's notes say that a dont_touch spare flop stopped the tree builder with ODB-0370.
That did not happen here.
With the clock pin on a tie net the tree builder never touches the flop, and on a scratch copy of the placed partition a dont_touch spare flop moved onto ``clk`` was connected to a leaf buffer without an error.
ODB-0370 and ODB-0372 came only from our own attempts to disconnect a pin of a dont_touch cell or net, which is what an ECO must undo first.

Checks run
----------

==============================================  ======  =================================================
check                                           result  note
==============================================  ======  =================================================
``make spares``, every stage's DEF              pass    480 and 60 spares
``make spares-bad`` and the database case       pass    each bad copy rejected
``make equiv-pair``                             pass    both runs, 2,417 registers in the netlist
                                                        against 2,385 in the RTL (the 32 spare flops)
``make equiv-top``                              pass
``make scan-shift-pair``                        pass    2,385 of 2,385 flops on a chain, 32 spares apart
``make scan-shift-top``                         pass    506 of 506, 4 spares apart
``make scan-shift-bad``                         pass    both bad netlists rejected
``make four-state``                             pass    12 of 12
``make utilization``                            pass    66.9%
floorplan checks of both levels                 pass    13 and 30 items, spares apart from the chains
sign-off at ec_pair, ``--only``                 pass    placement, structure, crossings, equiv, rtl,
                                                        electrical, slack, constrained, clocks, gatesim
sign-off at greengage_ec, ``--only``            pass    the same ten groups
sign-off routing and antenna, both levels       pass    run apart, ``--only routing,antenna``
sign-off rebuilt at ec_pair                     fail    committed views are those without spares
==============================================  ======  =================================================

The equivalence proofs pass with the spares in the netlists.
Every output is compared, and none depends on a spare, whose outputs are open.

The floorplan check counted every scan flop as one that must be on a chain, and failed on the spare flops (2,385 of 2,417 in the partition, 506 of 510 at the top).
The scan shift check counts flops the same way and would have failed alike, so we changed it before running it.
Both now list spare flops apart, by their name.
Sign-off raised no item against the spares, neither the unclocked and unscanned flops in ``constrained``, ``clocks`` or ``structure`` nor the open outputs.

Not run and open
----------------

- No whole sign-off run was made. Of its groups, design, bench, coverage, mutants, size, frozen, macros, grid, power, ir, drc, lvs, corners, parasitics, sdc, exceptions, levels, goals, faults and record were not run on these layouts.
- The committed partition views under ``views/ec_pair`` were not written again. The new layout changes their antenna figures and timing tables, and ``signoff run signoff/ec_pair.toml --only rebuilt`` fails on all four (the LEF "differs from build/ec_pair/views/ec_pair.lef", each Liberty view "1 entries differ ... (its groups)"). The LEF of the build without spares equals the committed one. The views must be committed again from a build with spares.
- The partition's cell area is 1.8% above the figure in ``runs/signoff.csv``, near the 2% of the check ``record``, which was not run.
- The flat timing, the timing figures and the pictures were not made again. The README's figures remain those of release 1.0.
- A metal-only change that uses spares takes their inputs off the ties, so ``make spares`` will fail on that layout until the used spares come off the list. No change has been made with them yet.

On the release 1.1 layouts
--------------------------

On the build of commit 1cc4179 ``make spares`` found all 480 spares of the partition (352 gates, 128 ties) and all 60 of the top (44 gates, 16 ties), against 32,706 and 4,324 logic cells, and ``make utilization`` gave the partition 66.8% with the spares.
The whole sign-off run of that commit (runs/runs.rst, row 7) passed at both levels, with the partition views committed again from it, and the record check's figures written anew.

Top groups by logic density
---------------------------

For release 2.0 the top's four groups no longer stand on a fixed row across the strip.
After the global placement, the scan stitch and the reset trees, placement runs a k-means over the top's standard cells, weighted by cell area, with four centres.
Three centres move freely from seeds at the area quantiles along x.
The fourth is held at the centroid of the flops of ``u_cfg_regs``, because the release 1.2 change found its nearest group 355 um from the cells it joined and lost 0.118 ns of setup on about 750 um of new wire.
A centre that falls on a partition moves to the nearest cell of its own cluster (this did not happen here).
The groups keep their contents, and ``build/greengage_ec/reports/place.rpt`` lists each centre with its share of the logic and its distance from the registers.

We built the top of commit ba94689 twice with THREADS=4 from the same netlist, partition views and floorplan, once with the old row of four (grid) and once with this change (density).
Positions are the centres of each group's cells in the final DEF, and distances are Manhattan, from the centroid of the 94 flops of ``u_cfg_regs`` at (1471, 985) um.

=====  ==============  ===============  ==============  ===============  =============
group  grid (um)       grid distance    density (um)    density          share of the
                       (um)                             distance (um)    logic area
=====  ==============  ===============  ==============  ===============  =============
00     374, 956        1,126            74, 1005        1,418            6.1%
01     1123, 956       376              1689, 1002      235              25.4%
02     1874, 956       431              2930, 1002      1,476            14.5%
03     2623, 956       1,180            1480, 987       10               54.0%
=====  ==============  ===============  ==============  ===============  =============

The nearest group to the configuration registers is now 10 um from their centroid and 13 um from the nearest of their flops, against 376 um and 152 um on the grid.
The two outer groups land among the sample and error registers at the west and east edges, and the middle of the strip, where most of the logic is, takes the other two.
After routing the cells of each group still lie within 24.5 x 7.6 um.
Placing the top again gave the same database, and the final DEF did not change.

============================  ========  ========
figure                        grid      density
============================  ========  ========
logic cells, routed           4,360     4,480
setup WNS, slow (ns)          +0.770    +0.690
hold WNS, fast (ns)           +0.110    +0.100
clk_sym insertion, slow (ns)  2.466     2.443
clk_sym skew, slow (ns)       0.348     0.346
============================  ========  ========

The worst setup path is the same in both, ``u_clock_ctrl.state[1]`` to ``u_pair2``.
The new layout has 120 more cells after repair and 0.080 ns less setup slack at slow.
We did not find out whether the group in the dense middle of the strip causes this or whether it is the usual spread between placements.

``make spares`` and ``make spares-bad`` pass on the new layout:

::

   greengage_ec: 4 groups, 44 spare gates and 16 ties listed, 60 found; 4480 logic cells, spares 0.98% of them
   PASS greengage_ec: 0 faults in 60 spares (build/greengage_ec/final.def)

No metal change has been tried on the new groups, and sign-off was not run on this layout.
