Runs
====

Each row is one run of the flow at full size that decided something.
Slack is setup at the slow corner with 5% OCV and the clock's uncertainty, in ns; hold is at the fast corner.
Area is standard-cell area in um2, without the macros or the partitions.
A dash means the stage had not been reached, so the figure does not exist yet.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - 1
     - 39c39b3
     - ec_pair
     - synthesis
     - -0.67 (ideal, unbuffered)
     - -472.6
     - \-
     - \-
     - \-
     - 29,050
     - 377,098
     - first_synthesis.rst
   * - 1
     - 39c39b3
     - greengage_ec
     - synthesis
     - -1.94 (ideal, unbuffered)
     - -53.8
     - \-
     - \-
     - \-
     - 2,287
     - 41,732
     - first_synthesis.rst
   * - 2
     - da65a13
     - ec_pair
     - placement
     - +0.311
     - 0
     - \-
     - \-
     - \-
     - 31,887
     - 432,896
     - first_placement.rst
   * - 2
     - da65a13
     - greengage_ec
     - placement
     - +0.244
     - 0
     - \-
     - \-
     - \-
     - 2,293 (synthesis)
     - 60,552
     - first_placement.rst
   * - 3
     - 371bc84
     - ec_pair
     - routed, whole sign-off
     - +0.278
     - 0
     - +0.138
     - 0
     - 0
     - 32,721
     - 439,691
     - first_signoff.rst
   * - 3
     - 371bc84
     - greengage_ec
     - routed, whole sign-off
     - +1.025
     - 0
     - +0.094
     - 6 gcell edges
     - 0 router, 2,212 deck
     - 4,496
     - 67,369
     - first_signoff.rst
   * - 4
     - 66d175c
     - ec_pair
     - frozen 66% outline, whole sign-off
     - +0.335
     - 0
     - +0.129
     - 1 gcell edge (global route)
     - 0
     - 32,687
     - 439,540
     - closure.rst
   * - 4
     - 66d175c
     - greengage_ec
     - frozen 66% outline, whole sign-off
     - +0.723
     - 0
     - +0.096
     - none reported
     - 0
     - 4,366
     - 65,387
     - closure.rst
   * - 5
     - 637b4dd
     - ec_pair
     - release, clean checkout, whole sign-off and --release
     - +0.482
     - 0
     - +0.132
     - 1 gcell edge (global route)
     - 0
     - 32,859
     - 440,999
     - closure.rst, signoff_figures.rst
   * - 5
     - 637b4dd
     - greengage_ec
     - release, clean checkout, whole sign-off and --release
     - +0.946
     - 0
     - +0.100
     - none reported
     - 0
     - 4,433
     - 66,690
     - closure.rst, signoff_figures.rst
   * - 6
     - 5f6ec93 with the changes of correlation.rst
     - ec_pair
     - rebuilt with sign-off's extraction and a 0.05 ns setup margin, sign-off slack group only
     - +0.421
     - 0
     - +0.127
     - 1 gcell edge (global route)
     - 0
     - 32,602
     - 439,226
     - correlation.rst
   * - 7
     - 1cc4179
     - ec_pair
     - release 1.1 layouts, whole sign-off with --record (make signoff)
     - +0.375
     - 0
     - +0.132
     - 1 gcell edge (global route)
     - 0
     - 32,706 and 480 spares
     - 446,560
     - reset_tree.rst, spare_cells.rst, capture_mode.rst, signoff_figures.rst
   * - 7
     - 1cc4179
     - greengage_ec
     - release 1.1 layouts, whole sign-off with --record (make signoff)
     - +1.142
     - 0
     - +0.078
     - 3 gcell edges over the adjusted capacity, with free tracks (global route)
     - 0
     - 4,324 and 60 spares
     - 67,066
     - reset_tree.rst, spare_cells.rst, capture_mode.rst, signoff_figures.rst
   * - 8
     - dc9ca7d
     - ec_pair
     - release 1.1, clean checkout, whole sign-off and --release
     - +0.375
     - 0
     - +0.132
     - 1 gcell edge (global route)
     - 0
     - 32,706 and 480 spares
     - 446,560
     - signoff_figures.rst
   * - 8
     - dc9ca7d
     - greengage_ec
     - release 1.1, clean checkout, whole sign-off and --release
     - +1.142
     - 0
     - +0.078
     - 3 gcell edges over the adjusted capacity, with free tracks (global route)
     - 0
     - 4,324 and 60 spares
     - 67,066
     - signoff_figures.rst
   * - 9
     - 1af2865
     - greengage_ec_eco
     - metal-only ECO on release 1.1's routed top, first route of the touched nets
     - +1.024
     - 0
     - +0.080
     - \-
     - 0
     - 4,324 and 60 spares, 9 of them used
     - 67,066
     - eco_metal_revision.rst, eco_checks.rst
   * - 10
     - 3c90979
     - ec_pair, greengage_ec, greengage_ec_eco
     - release 1.2, whole sign-off with --record from an empty build folder (make signoff, 4093 s)
     - +0.375, +1.142, +1.024
     - 0
     - +0.132, +0.078, +0.080
     - as rows 7 and 9
     - 0
     - as rows 7 and 9
     - as rows 7 and 9
     - eco_metal_revision.rst, eco_timing_figures.rst
   * - 11
     - 7b02b0a
     - ec_pair, greengage_ec, greengage_ec_eco
     - release 1.2, clean checkout, whole sign-off (4161 s) and --release at each level
     - +0.375, +1.142, +1.024
     - 0
     - +0.132, +0.078, +0.080
     - as rows 7 and 9
     - 0
     - as rows 7 and 9
     - as rows 7 and 9
     - eco_metal_revision.rst
   * - 12
     - ba94689 to 69d5f4d, working trees
     - ec_pair
     - power attempts with sign-off's power check alone on each build (release 1.2's RTL: synthesis on the layout's Liberty, recover_power, density 0.70 and 0.80, fewer setup cells; release 2.0's: gating and isolation, density 0.70, write skip, skew bound 0.35)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - power_recovery.rst
   * - 13
     - 42956ea
     - ec_pair, greengage_ec
     - first whole sign-off of release 2.0 (make signoff in the working folder, 48 minutes): OPEN items only, but the clock arrival at the top's registers read 2.455 ns at slow, 0.134 ns behind release 1.2, which daa073d mended
     - +0.285, +1.228
     - 0
     - +0.124, +0.101
     - \-
     - 0
     - 31,043 and 4,410
     - 436,880 and 68,354
     - power_recovery.rst
   * - 14
     - a420f5b
     - ec_pair, greengage_ec
     - release 2.0, whole sign-off with --record from a clean checkout and an empty build folder (make signoff, 3795 s): SIGNOFF OPEN at both levels on the pending power goals and mutant scores, every other check passed
     - +0.285, +1.277
     - 0
     - +0.124, +0.124
     - \-
     - 0
     - 31,043 and 4,528
     - 436,880 and 69,326
     - power_recovery.rst, timing_figures.rst
   * - 15
     - a420f5b
     - ec_pair, greengage_ec
     - release 2.0, signoff run --release at each level in the same checkout: SIGNOFF FAIL at both on the pending items, which a release run does not allow; DRC, LVS, record 19 of 19 and every other bar passed
     - +0.285, +1.277
     - 0
     - +0.124, +0.124
     - \-
     - 0
     - as row 14
     - as row 14
     - release_notes.rst
   * - 16
     - ab70569
     - ec_pair, greengage_ec
     - release 2.0, whole sign-off from a clean checkout with the record committed (make signoff, 3764 s): SIGNOFF OPEN at both on the pending items, record 19 of 19, every own check passed; regenerated files equal to row 14's but for their commit line
     - +0.285, +1.277
     - 0
     - +0.124, +0.124
     - \-
     - 0
     - as row 14
     - as row 14
     - release_notes.rst
   * - 17
     - eea833a
     - ec_pair (four in greengage_ec)
     - RTL, every test of the bench list with the load monitors (make load-rates, 3.8 to 5.5 s): table reads, writes and skipped writes by address range, no wrong skip in any test
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - "Table accesses by address range"
   * - 18
     - 7d79984
     - ec_pair, greengage_ec
     - release 2.1, whole sign-off from a clean checkout with an empty build folder (make signoff SIGNOFF_ARGS=--record, 3916 s): SIGNOFF OPEN at both on release 2.0's power goals alone, mutants 28 and 26 of 30 (control 19 and 18 of 20), coverage 100%, every own check passed; figures equal to row 14's
     - +0.285, +1.277
     - 0
     - +0.124, +0.124
     - \-
     - 0
     - as row 14
     - as row 14
     - release_notes.rst
   * - 19
     - 093e8e9
     - ec_pair, greengage_ec
     - release 2.1, signoff run --release at each level in the same checkout: SIGNOFF FAIL at both on the pending power goals, which a release run does not allow; DRC, LVS, record 19 of 19 and every other bar passed
     - +0.285, +1.277
     - 0
     - +0.124, +0.124
     - \-
     - 0
     - as row 14
     - as row 14
     - release_notes.rst
   * - 20
     - 66eb9fc
     - ec_pair
     - release 3.0, trial global routes of the banked floorplan after placement (make trial-route-pair, six trials of 1 s each): overflow 132, 473, 42, 13, 19 and 0 tracks; channels 24 and 34 um, corridors 12 and 33 um and Metal2 and Metal3 held back by 0.4 kept
     - \-
     - \-
     - \-
     - 132 to 0
     - \-
     - 27,016 (synthesis)
     - \-
     - trial_route.rst
   * - 21
     - 66eb9fc
     - ec_pair
     - release 3.0, first routed partition on the banked floorplan: router violations at the outer banks' pin edges and antenna violations on long Metal5 wires
     - +0.257
     - 0
     - +0.117
     - 0
     - 54 (router), 48 antennas
     - \-
     - \-
     - banked_layout.rst
   * - 22
     - bb7bbdd
     - ec_pair
     - release 3.0, rows cut under the keep-outs and antennas repaired after detailed routing, then sign-off's layout checks at the partition: LVS passes, DRC finds 5 markers of NW.b1 at the stacks' east ends (fixed in b0a75d5)
     - +0.323
     - 0
     - +0.121
     - 0
     - 0 (router), 5 (DRC)
     - \-
     - \-
     - banked_layout.rst
   * - 23
     - c32b751
     - ec_pair, greengage_ec
     - release 3.0, whole sign-off from a clean checkout with an empty build folder (make signoff, 3841 s): every check passed at both levels but the record, power 50.56 and 208.61 mW; the own LEF compare found one TopMetal1 VSS pin shape of the partition 0.41 um short of release 1.2's (two-row lane from f5dcc93)
     - +0.320, +0.865
     - 0
     - +0.133, +0.101
     - \-
     - 0
     - \-
     - 443,220 and 66,547
     - banked_layout.rst, banked_power.rst
   * - 24
     - ed7f039
     - ec_pair, greengage_ec
     - release 3.0, whole sign-off from a clean checkout with an empty build folder (make signoff SIGNOFF_ARGS=--record): SIGNOFF PASS at both, power 50.54 and 208.67 mW, mutants 28 and 27 of 30 (control 19 and 18 of 20), coverage 100%; every own check passed but the block view check (cfg_in_valid's hold 0.040 ns pessimistic, a listed miss)
     - +0.301, +0.532
     - 0
     - +0.114, +0.104
     - \-
     - 0
     - 31,569 and 4,388
     - 441,291 and 67,525
     - release_notes.rst, banked_power.rst, banked_layout.rst
   * - 25
     - 9dcd1ca
     - ec_pair, greengage_ec
     - release 3.0, signoff run --release at each level in the recorded run's checkout: SIGNOFF PASS at both (32 and 33 checks passed), record 19 of 19, DRC and LVS passed
     - +0.301, +0.532
     - 0
     - +0.114, +0.104
     - \-
     - 0
     - as row 24
     - as row 24
     - release_notes.rst
   * - 26
     - 05b684f
     - ec_pair, greengage_ec
     - release 4.0, first layouts with the memory test and its 27 partition pins; sign-off's layout checks (--only) at the partition passed; the partition's tree took an inv_2 root, 1.37 ns of mean insertion at slow (run record "Layout of the memory test")
     - +0.085, +0.560
     - 0
     - +0.127, +0.130
     - 0
     - 0
     - 33,256 and \-
     - \-
     - memtest_layout.rst
   * - 27
     - 9a229e0
     - ec_pair, greengage_ec
     - release 4.0, the injection registers on a gate of their own and the top's leaf roots given; sign-off's layout checks (--only) passed at the partition, power 51.70 mW, the idle compares 0.27 mW of it; the block's clock arrival 2.324 and 0.981 ns
     - +0.312, +0.630
     - 0
     - +0.129, +0.130
     - \-
     - 0
     - \-
     - \-
     - memtest_layout.rst
   * - 28
     - aea2d1a
     - ec_pair, greengage_ec
     - release 4.0, whole sign-off from a clean checkout with an empty build folder (make signoff SIGNOFF_ARGS=--record, stopped in the own checks): SIGNOFF PASS at the partition; the top failed its gate-level runs from one random start (a March left running in a partition whose gated registers saw no edge in reset) and its planted W1C fault, whose patch no longer applied
     - +0.275, +0.564
     - 0
     - +0.133, +0.114
     - \-
     - 0
     - \-
     - \-
     - release_notes.rst
   * - 29
     - 05cf0f2
     - ec_pair, greengage_ec
     - release 4.0, whole sign-off from a clean checkout with an empty build folder (make signoff SIGNOFF_ARGS=--record): SIGNOFF PASS at both, power 51.44 and 212.83 mW, memory test 6,752 cycles, mutants 29 and 27 of 30 (control 20 and 19 of 20), coverage 100%
     - +0.247, +0.629
     - 0
     - +0.138, +0.110
     - 72 (trial route)
     - 0
     - 33,415 and 4,838
     - 463,556 and 74,641
     - release_notes.rst, memtest_layout.rst
   * - 30
     - 05cf0f2
     - ec_pair, greengage_ec
     - release 4.0, signoff run --release at each level in the recorded run's checkout: SIGNOFF PASS at both (32 and 33 checks passed), record 20 of 20, DRC and LVS passed
     - +0.247, +0.629
     - 0
     - +0.138, +0.110
     - \-
     - 0
     - as row 29
     - as row 29
     - release_notes.rst
   * - 31
     - 898759e
     - ec_pair
     - release 4.1, a soft blockage over the south-west channel's rows added to 898759e's floorplan (on a5018c4's clock plan the partition stops in its clock tree stage, trial_route.rst): the final placement's trial route without overflow (72 tracks before), the route stage's global route 99 tracks to 0; sign-off's layout and timing checks (--only) passed at the partition; mean insertion 0.947 ns at slow (0.950 before); at the top, flat hold +0.066 ns (+0.100 before) and the top registers' arrival 2.162 ns at slow, which fails make clock-arrival (2.332 before)
     - +0.251
     - 0
     - +0.114
     - 0 (trial route)
     - 0
     - 33,331
     - 464,652
     - trial_route.rst
   * - 32
     - 6bdc87c
     - ec_pair, greengage_ec
     - release 4.1, the partition's clock tree built to the plan (three roots and a macro root at the pin, four levels, leaves and taps sized by load) on the soft blockage's floorplan, layouts and own checks in the working checkout: mean insertion 0.946 ns at slow (1.319 in release 4.0), top registers at 2.333 and 0.992 ns, flat hold +0.136 ns in every mode; make clock-stability on 8015b96 read 0.957, 0.943 and 0.946 ns
     - +0.399, \-
     - 0
     - +0.129, \-
     - 0 (trial route)
     - 0
     - \-
     - \-
     - clock_plan.rst
   * - 33
     - b874950
     - ec_pair, greengage_ec
     - release 4.1, whole sign-off from a clean checkout with an empty build folder (make signoff SIGNOFF_ARGS=--record, 6449 s): SIGNOFF PASS at both, power 51.36 and 212.69 mW, mean insertion 0.944 ns at slow, make clock-stability 0.968, 0.950 and 0.944 ns, flat hold +0.132 ns; own checks passed but the block view check (listed miss) and the stability check's bad case (mended in 69733d4 and run again: fails as it must)
     - +0.354, +0.637
     - 0
     - +0.132, +0.109
     - 0 (trial route)
     - 0
     - 33,267 and 4,992
     - 459,647 and 75,887
     - release_notes.rst, clock_plan.rst
   * - 34
     - b874950
     - ec_pair, greengage_ec
     - release 4.1, signoff run --release at each level in the recorded run's checkout: SIGNOFF PASS at both (32 and 33 checks passed), record 20 of 20, DRC and LVS passed
     - +0.354, +0.637
     - 0
     - +0.132, +0.109
     - \-
     - 0
     - as row 33
     - as row 33
     - release_notes.rst
   * - 35
     - a81dd51 to 70b1b6b
     - ec_pair, greengage_ec
     - release 4.1's layouts built again (same DEFs as row 33), views written under the sign-off timer's rule for inputs that carry one signal: make view-check-top 168 of 168 within 0.025 ns (before: 165, cfg_in_valid's hold at slow -0.0318 and -0.0337 ns), top DEF unchanged; make view-path-reading gives the router's term of -0.0306 ns at _4149_ as the whole difference
     - as row 33
     - 0
     - as row 33
     - \-
     - \-
     - as row 33
     - as row 33
     - view_rule.rst
   * - 36
     - 0d6bd92
     - ec_pair, greengage_ec
     - whole sign-off from a clean checkout (make signoff SIGNOFF_ARGS=--record, 8249 s beside other runs): SIGNOFF PASS at both, sign-off's figures equal to row 33's, view check 168 of 168; every own check passed but the idle memory test proof, whose search ran out of its 1200 s budget (INCONCLUSIVE) on inputs that other runs proved in 3 to 5 minutes, so the budget became 2400 s and the run was made again (row 37)
     - +0.354, +0.637
     - 0
     - +0.132, +0.109
     - 0 (trial route)
     - 0
     - as row 33
     - as row 33
     - view_rule.rst, tools/proofs.rst
   * - 37
     - 11f4d0d
     - ec_pair, greengage_ec
     - release 4.2, whole sign-off from a clean checkout with an empty build folder (make signoff SIGNOFF_ARGS=--record, 6896 s): SIGNOFF PASS at both (31 and 32 checks passed), sign-off's figures equal to release 4.1's (row 33), every own check and bad case passed, the view check (168 of 168), the idle memory test proof and the stability check's bad case among them
     - +0.354, +0.637
     - 0
     - +0.132, +0.109
     - 0 (trial route)
     - 0
     - as row 33
     - as row 33
     - release_notes.rst, view_rule.rst
   * - 38
     - 11f4d0d
     - ec_pair, greengage_ec
     - release 4.2, signoff run --release at each level in the recorded run's checkout: SIGNOFF PASS at both (32 and 33 checks passed, 781 s and 961 s side by side), record 20 of 20, DRC and LVS passed
     - +0.354, +0.637
     - 0
     - +0.132, +0.109
     - \-
     - 0
     - as row 33
     - as row 33
     - release_notes.rst
   * - 39
     - c9d1887
     - ec_pair, greengage_ec
     - release 4.3, whole sign-off from a clean checkout with an empty build folder (make signoff SIGNOFF_ARGS=--record, 7561 s): the top laid out again with the configuration decoder's retimed view of rst_sym_n, the partition as release 4.2; SIGNOFF PASS at both (31 and 32 checks passed), power 51.36 and 212.54 mW, flat setup +0.351 ns and hold +0.129 ns, view check 156 of 156, make clock-stability 0.968, 0.950 and 0.944 ns; every own check and bad case passed, the reset reach check among them
     - +0.354, +0.353
     - 0
     - +0.132, +0.122
     - 0 (trial route)
     - 0
     - 33,267 and 4,972
     - 459,647 and 75,031
     - decoder_reset_view.rst, release_notes.rst
   * - 40
     - c9d1887
     - ec_pair, greengage_ec
     - release 4.3, signoff run --release at each level in the recorded run's checkout: SIGNOFF PASS at both (32 and 33 checks passed, 975 s and 1224 s side by side), record 20 of 20, DRC and LVS passed
     - +0.354, +0.353
     - 0
     - +0.132, +0.122
     - \-
     - 0
     - as row 39
     - as row 39
     - decoder_reset_view.rst, release_notes.rst
