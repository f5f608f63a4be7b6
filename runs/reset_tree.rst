Reset buffer trees
==================

The flow had no step for the reset nets, so the timing repairs buffered them.
In the partition the retimed reset left the scan-bypass mux of ``u_reset_sync`` and reached its 2,381 reset pins through a chain of up to 19 repair buffers, most of them sg13g2_buf_1 at five to eight loads.
The top's clk_sym reset (``rst_sym_sync_n``) went through up to 27 buffers, and its clk_mgmt reset (``rst_mgmt_sync_n``) through up to 5.
The nearest sinks sat two buffers from the mux and the farthest 19, so removal was set by the near ones and recovery by the far ones.

"Before" is the flow of commit 5f6ec93 built in full into an empty folder.
"After" is the same commit with this change, built the same way with ``make THREADS=4 final-pair views-pair final-top gds-top``.
The before figures were read from the before databases with the new report procedure, run by hand, with every repeater counted as a level.
Sign-off's before figures are those of release 1.0 (commit 637b4dd, runs/signoff_figures.rst), since sign-off was not run on the before build.

Cause in the before build
-------------------------

The worst recovery path of the partition at slow, from the before build's ``ec_pair/reports/final_timing.txt``:

::

    0.39    1.29 ^ u_reset_sync.g_retime.retime_second_n$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.17    1.47 ^ _27784_/X (sg13g2_mux2_1)
    0.15    1.62 ^ rebuffer2211/X (sg13g2_buf_2)
    ...
    0.45    5.97 ^ rebuffer2344/X (sg13g2_buf_1)
    0.42    6.39 ^ rebuffer2475/X (sg13g2_buf_1)
    0.00    6.39 ^ u_table_coeffs.next_coef[242]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
            1.94   slack (MET)

The worst removal, at slow and at fast, ended at ``u_tail.coef[207]``, two buffers behind the mux (``rebuffer2211``, then ``rebuffer2577``).

Change
------

``flow/common/reset_tree.tcl`` builds each tree after global placement and scan stitching, before the first repair, at both levels.
It takes the sinks behind the mux through the repeaters found on the net after global placement (409 in the partition), removes those repeaters and rebuilds the tree level by level from a stated cell and fanout per level.
The levels, fanouts and their derivation are in the specification (doc/spec.rst, section Reset trees).
Every buffer and net of a tree, the root net included, is marked dont_touch.
The final stage of each level checks the tree and writes ``final_reset_tree.txt`` (partition) or ``final_reset_tree.rpt`` (top) under the level's reports folder.
The stage fails if a sink sits behind fewer or more levels than the tree, if a buffer that is not the tree's own lies on it, if a tree buffer or net is no longer dont_touch, or if a driver exceeds 8 loads.
Its slack table takes the modes and scenes of the session, so a third mode appears there once the flow reads it.

The first build put every buffer at the centroid of what it drives.
The repair then warned at both levels that switching neighbours could flip reset nets: the mux output in the partition (by 0.73 of the supply) and five nets of the top's clk_sym tree (up to 0.72).
The mux sits at the partition's south edge, some 770 um from the centroid of the reset flops, and the top's clk_sym flops lie in three groups (the west edge, the centre of the strip, the east edge), so single wires of 770 to 1,300 um remained.
Because the trees are dont_touch, the repair could not buffer them as it had before.
Three changes in the tree's design removed every warning:

- Levels of fanout 1 (repeaters) are placed evenly on the line from their driver to their load, so a long branch is cut into pieces of at most 570 um.
- Below the partition's mux the first repeater stands beside it. At a third of the way the mux2_1 still drove a wire that the repair flagged (0.64 of the supply).
- Clusters are found by k-means with a capacity per cluster, seeded by bisection, with one cluster more than the fewest that can hold the sinks. Clusters of equal counts had put top leaves across the empty stretches of the strip, with reaches of up to 1,119 um.

No such warning remains in any log of either level.

Results
-------

From the after build's ``build/ec_pair/reports/final_reset_tree.txt``:

::

    reset tree pair: root _01121_ from _27784_/X, 2381 sinks behind 7 levels of 407 buffers, 0 faults
    level  cell              buffers   fanout
    1      sg13g2_buf_8            1   1 to 1
    2      sg13g2_buf_8            1   1 to 1
    3      sg13g2_buf_16           1   6 to 6
    4      sg13g2_buf_8            6   1 to 1
    5      sg13g2_buf_8            6   7 to 8
    6      sg13g2_buf_4           47   5 to 8
    7      sg13g2_buf_2          345   1 to 8
    corner   scene      worst slew insert min insert max
    slow     slow            0.264      1.176      1.401
    fast     fast            0.105      0.464      0.547

The same report at the top gives 373 sinks behind 5 levels (1 + 7 + 7 + 7 + 52 buffers) for clk_sym, 64 sinks behind 2 levels (1 + 8) for ``rst_mgmt_sync_n`` and 3 logic inputs behind one buf_2 for ``rst_sym_mgmt_n``, with 0 faults in each.
The buffer and sink counts at the final stage equal those at the build, so no repair removed, added or moved a cell of a tree.
Insertion is measured from the mux output to each sink and slews are over every input pin of a tree.
Slack is in ns, worst over the tree's sinks.
The top's flow timing session holds the functional constraints alone, as one unnamed mode.

.. list-table:: The flow's figures, before and after
   :header-rows: 1

   * - figure
     - partition before
     - partition after
     - top clk_sym before
     - top clk_sym after
     - top clk_mgmt before
     - top clk_mgmt after
   * - levels to a sink
     - 2 to 19
     - 7
     - 5 to 27
     - 5
     - 1 to 5
     - 2
   * - buffers
     - 420
     - 407
     - 134
     - 74
     - 14
     - 9
   * - insertion at slow, ns
     - 0.354 to 4.689
     - 1.176 to 1.401
     - 0.962 to 4.973
     - 0.791 to 0.958
     - 0.302 to 1.193
     - 0.436 to 0.506
   * - insertion at fast, ns
     - 0.140 to 1.803
     - 0.464 to 0.547
     - 0.356 to 1.945
     - 0.312 to 0.388
     - 0.123 to 0.465
     - 0.172 to 0.194
   * - worst slew at slow / fast, ns
     - 0.406 / 0.167
     - 0.264 / 0.105
     - 0.396 / 0.159
     - 0.239 / 0.096
     - 0.351 / 0.149
     - 0.279 / 0.110
   * - recovery, func slow / fast
     - 1.94 / 5.53
     - 5.36 / 6.82
     - 1.57 / 5.35
     - 5.64 / 6.90
     - 36.64 / 37.97
     - 36.98 / 38.10
   * - removal, func slow / fast
     - 0.98 / 0.35
     - 1.74 / 0.66
     - 1.39 / 0.52
     - 1.42 / 0.54
     - 1.03 / 0.36
     - 0.99 / 0.34
   * - recovery, shift slow / fast
     - 14.43 / 17.86
     - 17.85 / 19.17
     - not timed
     - not timed
     - not timed
     - not timed

Removal in shift has no path, because the constraints declare the raw reset asynchronous there (``set_false_path -hold -from [get_ports rst_n]``).
``rst_sym_mgmt_n`` went from no buffer (slew 0.261 ns at slow) to one buf_2 (0.061 ns), with setup and hold through its three inputs at 20.43 and 0.90 ns at slow and 21.92 and 0.33 ns at fast.

Removal at fast improved in the partition although the far sinks became 3.3 ns faster at slow, because every sink now sits behind all seven levels and the shortest path at fast went from 0.140 to 0.464 ns.
At the top the clk_mgmt tree keeps 0.34 ns at fast, as before (0.36 ns).
Its shortest path is only two levels, and its insertion at fast is 0.17 to 0.19 ns.

Sign-off
--------

We ran ``signoff run signoff/ec_pair.toml --only slack,electrical -j 4 --out build/so_pair_x`` and the same for ``signoff/greengage_ec.toml`` into ``build/so_top_x``, on the after layouts.
Both groups passed at both levels (slack 39 of 39 items and electrical 19 of 19 at the partition, slack 45 of 45 and electrical 19 of 19 at the top).
The verdict is PARTIAL at both levels, since only these two groups were run.

.. list-table:: Sign-off's recovery and removal, ns
   :header-rows: 1

   * - level, mode, corner
     - recovery, release 1.0
     - recovery, after
     - removal, release 1.0
     - removal, after
   * - ec_pair, func, slow
     - +1.952
     - +5.334
     - +0.969
     - +1.752
   * - ec_pair, func, typ
     - +4.205
     - +6.255
     - +0.568
     - +1.063
   * - ec_pair, func, fast
     - +5.501
     - +6.777
     - +0.347
     - +0.680
   * - ec_pair, shift, slow / typ / fast
     - +14.450 / +16.614 / +17.854
     - +17.825 / +18.664 / +19.131
     - no path
     - no path
   * - greengage_ec, func, slow
     - +2.594
     - +5.637
     - +0.878
     - +0.981
   * - greengage_ec, func, typ
     - +4.582
     - +6.433
     - +0.499
     - +0.569
   * - greengage_ec, func, fast
     - +5.707
     - +6.877
     - +0.287
     - +0.340
   * - greengage_ec, shift, slow / typ / fast
     - +13.782 / +16.186 / +17.540
     - +17.528 / +18.444 / +18.960
     - no path
     - no path

The partition's worst removal runs from ``u_reset_sync.g_retime.retime_second_n`` to ``u_tail.group_q[76]``, and the top's from ``u_rst_mgmt.sync_n`` to ``u_cfg_packet.u_ack_sync.q``.
The after build's setup and hold figures from sign-off are +0.503 and +0.132 ns at the partition and +0.740 and +0.077 ns at the top.

The project's flat timing check (``make THREADS=4 flat-timing``) on the after layouts passed 16 of 16 items.
Its recovery and removal figures, in ns:

==========  =========  =========  =========  =========
mode        recovery   recovery   removal    removal
            slow       fast       slow       fast
==========  =========  =========  =========  =========
func        +5.301     +6.787     +0.940     +0.314
shift       +16.407    +18.615    no path    no path
==========  =========  =========  =========  =========

The README gives +0.263 ns for the flat removal at fast of release 1.0.
The flat worst removal is the clk_mgmt tree's (``u_rst_mgmt.sync_n`` to ``u_cfg_packet.u_ack_sync.q``).
The clock of that sink arrives 0.11 ns after the synchronizer's, because the shift balance puts a separate chain of delay cells in front of each group of clk_mgmt leaves.
The reset reaches it 0.24 ns after the synchronizer's clock-to-output, which leaves 0.31 ns, six times the hold uncertainty.
The flat setup and hold were +0.256 ns at slow and +0.093 ns at fast.

Checks
------

- ``make equiv-pair equiv-top scan-shift-pair scan-shift-top`` passed on the after build: both equivalence modes of the partition, the top, 5 of 5 scan-shift items at the partition and 17 of 17 at the top.
- The flow's own scan-chain checks passed at every stage of both levels.
- The tree check was seen to fail on a bad input. In a copy of the partition's final database opened by hand, ``reset_pair_level6_3`` was taken out and its seven loads hung on its driver's net. The report stopped with ``reset trees broken`` and 51 faults, among them ``reset_pair_level7_17 at depth 6`` and ``reset_pair_level5_1_out drives 14 loads``.
- On that copy the database refused to remove the buffer, or to disconnect the tree's pins and nets, until their dont_touch was cleared.
- Cell area rose from 440,992 to 444,249 um2 in the partition (0.7%), within 2% of ``runs/signoff.csv``. The top's design area moved by 169 um2.

Not run or open
---------------

- The whole sign-off command was not run at either level, so only the slack and electrical groups are known for these layouts. The record check and the others were not run.
- The README's figures were not updated, among them the flat removal (+0.263 ns, now +0.314 ns).
- ``make check``, the gate-level simulations and the pictures of the documents were not redone.
- The top's flow session times the functional constraints only. Shift at the top is covered by sign-off alone.
- The k-means leaves some partition leaves with a single sink (fanout 1 to 8 at level 7), which costs a few buffers and no timing.
- Whether the switching-neighbour warning matters to sign-off is unknown, since sign-off has no crosstalk check. It was removed by the tree's design, not waived.

On the release 1.1 layouts
--------------------------

From the final reports of the build of commit 1cc4179, whose whole sign-off run passed (runs/runs.rst, row 7):

==============  =====  ======  =======  ================  ================  =============
tree            sinks  levels  buffers  insertion slow    insertion fast    slew slow/fast
==============  =====  ======  =======  ================  ================  =============
ec_pair         2,381  7       407      1.216 to 1.438    0.496 to 0.595    0.266/0.106
top clk_sym     373    5       75       0.793 to 0.965    0.308 to 0.390    0.254/0.101
top clk_mgmt    64     2       9        0.466 to 0.549    0.181 to 0.208    0.285/0.112
==============  =====  ======  =======  ================  ================  =============

Sign-off's worst recovery is +5.349 ns (partition, func, slow) and its worst removal +0.169 ns (partition, shift and capture, fast, at the synchronizer, which ``rst_n`` reaches ahead of the tree).
Behind the trees, removal at fast is +0.669 ns in the partition and +0.464 ns at the top in func.
