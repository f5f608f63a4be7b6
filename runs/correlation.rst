Setup correlation at slow
=========================

On the release layout three timing sessions read the partition's functional setup at the slow corner differently.

.. list-table::
   :header-rows: 1

   * - session
     - timer and corners
     - netlist
     - cells' Liberty at slow
     - parasitics
     - WNS, ns
   * - sign-off (``--only slack``)
     - OpenSTA in OpenROAD, slow alone
     - its own export of ``final.def``
     - platform copy, revision 0.1.3 (``$FLOW_HOME/platforms/ihp-sg13g2/lib``)
     - OpenRCX on ``final.def``, cuts at the LEF's 20 ohm
     - +0.482
   * - flow, final stage
     - the router's timer, slow and fast scenes
     - ``final.odb``
     - platform copy, revision 0.1.3
     - the router's extraction, cuts at 2 ohm
     - +0.461
   * - own timing figures and flat check
     - OpenSTA, slow alone
     - ``final.v``
     - kit copy, revision 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref``)
     - the flow's SPEF
     - +0.155

All three read the same SRAM Liberty (``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C``), the same SDC with 5% OCV derates on cells and nets, 0.24 ns of setup uncertainty and OCV with reconvergence pessimism removed.
Both SPEF files scale capacitance by 1.12 on the ``*C_UNIT`` line, and every timer here honours that line.
runs/closure.rst put the flow's optimism down to its two-corner session. That was wrong, as shown below.

Method
------

The figures in this section come from the release 1.0 build (layouts of commit 637b4dd, ``final.v`` sha256 e63908c7) and a sign-off run with ``--only slack`` on it, which read +0.482 ns as before.
We took sign-off's ten worst setup endpoints and the own session's ten worst, and timed each in the three sessions with full clock paths.
Each path was split into the launch latency (for a port, the clock arrival at the budget's reference register), cell delays, net delays, the capture latency, reconvergence pessimism and the setup time.
We then swapped one input at a time: the Liberty in the own session, the SPEF in the own session and in the flow's session, and one corner for two in the flow's session.

Results
-------

The Liberty and parasitics columns give what swapping that input alone changes, with the other session's files held.
The rest is what remains once both match.

.. list-table:: Release layout, setup at slow, ns
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow
     - own
     - own, Liberty term
     - own and flow, parasitics term
     - rest
   * - ``u_table_coeffs.echo_coef[0]``
     - +0.482
     - +0.461
     - +0.245
     - -0.215
     - -0.023
     - +0.001
   * - ``u_table_coeffs.echo_coef[10]``
     - +0.510
     - +0.485
     - +0.268
     - -0.217
     - -0.025
     - +0.001
   * - ``u_table_coeffs.echo_coef[4]``
     - +0.512
     - +0.489
     - +0.272
     - -0.217
     - -0.024
     - +0.001
   * - ``u_table_coeffs.echo_coef[12]``
     - +0.513
     - +0.488
     - +0.271
     - -0.217
     - -0.026
     - +0.001
   * - ``u_table_coeffs.echo_coef[7]``
     - +0.513
     - +0.490
     - +0.273
     - -0.216
     - -0.025
     - +0.001
   * - ``u_table_coeffs.echo_coef[5]``
     - +0.515
     - +0.491
     - +0.274
     - -0.217
     - -0.025
     - +0.001
   * - ``u_table_coeffs.echo_coef[1]``
     - +0.515
     - +0.492
     - +0.276
     - -0.217
     - -0.024
     - +0.001
   * - ``u_table_coeffs.echo_coef[6]``
     - +0.515
     - +0.493
     - +0.279
     - -0.214
     - -0.023
     - +0.001
   * - ``u_table_coeffs.echo_coef[8]``
     - +0.521
     - +0.501
     - +0.287
     - -0.214
     - -0.021
     - +0.001
   * - ``u_table_coeffs.next_coef[12]``
     - +0.533
     - +0.506
     - +0.291
     - -0.215
     - -0.028
     - +0.001
   * - ``u_table_refresh.write_next_high[3]``
     - +0.615
     - +0.505
     - +0.155
     - -0.351
     - -0.109
     - 0.000
   * - ``u_table_refresh.write_echo[5]``
     - +0.600
     - +0.514
     - +0.212
     - -0.302
     - -0.086
     - 0.000
   * - ``u_tail.coef[694]``
     - +0.550
     - +0.490
     - +0.220
     - -0.269
     - -0.061
     - +0.001

The first ten rows are sign-off's ten worst, all from the ``loop_delay`` inputs.
The last three are among the own session's ten worst, whose other seven read alike.

Two terms differ, and nothing else does.

- **The cells' Liberty.** The own sessions (``flow/figures.mk``, ``flow/own_checks.mk``) read the kit's copy of the cell library, revision 0.1.4, where the layout and sign-off read the platform's revision 0.1.3. On the later revision the cells are 3.6 to 4.4% slower on these paths (cell delays +0.158 ns on ``echo_coef[0]`` and +0.305 ns on ``write_next_high[3]``), and the clock tree shifts too (launch +0.026, capture -0.029, reconvergence +0.012 ns on ``write_next_high[3]``). With the parasitics term below, it makes up the whole difference between the own figure and sign-off.
- **The extraction.** The flow's SPEF has about a fifth of sign-off's resistance and 2.5% more capacitance. The routed database carries the platform's ``setRC.tcl`` values, which set every cut to 2 ohm, and the router extracts with those. With the cuts at the LEF's 20 ohm its resistance came within 0.4% of sign-off's, but its engine still puts more capacitance on short nets (median +14% on nets under 2 fF). Net delays then come out shorter and cell delays longer. On ``write_next_high[3]`` that is -0.026 ns of net delay against +0.139 ns of cell delay, with the launch 0.022 ns and the capture 0.021 ns earlier. Short nets dominate the refresh unit's word computation, so the term reaches -0.11 ns there and -0.02 ns on the port paths.

Some nets of ``write_next_high[3]`` as the two extractions give them (nominal capacitance, sum of resistors):

===================  ===========  ===========  ===========  ===========
driver               C flow, fF   C sign-off   R flow, ohm  R sign-off
===================  ===========  ===========  ===========  ===========
``_34200_/Y``        16.3         15.9         91           470
``_52621_/Y``        2.6          2.1          20           145
``_52646_/Y``        0.8          0.6          12           103
``_52750_/Y``        1.6          1.1          20           164
``clkbuf_0_clk/X``   203.5        203.6        862          1562
===================  ===========  ===========  ===========  ===========

::

    sign-off   2    0.0078    0.1525    0.1527    4.0954 ^ _52621_/Y (sg13g2_nor2_1)
    flow       2    0.0083    0.1583    0.1587    4.1160 ^ _52621_/Y (sg13g2_nor2_1)
    own        2    0.0089    0.1664    0.1659    4.2595 ^ _52621_/Y (sg13g2_nor2_1)

Timing the flow's session with the slow corner alone gave the same slack within 0.002 ns on all twenty endpoints, so the two-corner session adds nothing.
With sign-off's SPEF, the flow's two-corner session read every endpoint within 0.0015 ns of sign-off, and the own session with the platform's Liberty within 0.001 ns.
The rest comes from the register that each session's budget procedure takes as the reference for the port budgets, and it stays under 0.001 ns.

Fix
---

- The partition's final SPEF is extracted from ``final.def`` by OpenROAD as sign-off extracts it (``flow/pair/extract.tcl``), with the cuts at the LEF's values and the same rules file, and scaled to the three corners as before. ``flow/pair/final.tcl`` now only writes the database, DEF and netlist, and ``flow/pair/final_timing.tcl`` times them on the new SPEF. The views and the hand-off take this SPEF. On the rebuilt partition the slow SPEF matches sign-off's ``parasitics/slow_1p08V_125C.spef`` line for line below the header. ``tools/README.rst`` gives the router's extraction results that led to this.
- ``PAIR_SPEFS`` in ``flow/pair.mk`` was expanded before ``PAIR_CORNERS`` was set, so it was empty. Neither ``final-pair`` nor the views' stamp named the SPEF files. It now stands after the corners.
- The own timing figures and the flat check read the platform's copy of the cells' Liberty, as the layout and sign-off do.
- The setup repair margin in ``flow/pair/cts.tcl`` drops from 0.35 to 0.05 ns.

Margin
------

The margin is applied at the clock tree, on estimated wires, so it has to cover what the sessions still disagree on and what an endpoint can lose from there to sign-off.
After the fix the sessions agree within 0.0005 ns on the rebuilt partition's ten worst endpoints.
Between the estimate after the tree and sign-off, the endpoints under 1 ns lost at most 0.010 ns on the main commit's layout (``u_table_next_low.capture_q[11]``, 1,450 endpoints) and 0.005 ns on the rebuilt one (1,424 endpoints). The median endpoint gained 0.08 ns.
The one exception is ``u_coeff_access.coef_rdata[4]`` on the main commit's layout, an SRAM read capture that went from 0.964 to 0.586 ns once the route stage had put hold buffers on it.
A margin of 0.05 ns is five times the largest ordinary loss and a hundred times the spread left.
It does not cover a loss like that of ``coef_rdata[4]`` on a near-critical read, for which the route stage repairs setup again if any endpoint fails.

Before and after
----------------

The rebuilt partition is commit 5f6ec93 with the changes above, built by ``make THREADS=4 final-pair views-pair`` into an empty build and built a second time after the last edit to ``cts.tcl``, which left ``3_cts.odb`` unchanged. The main-commit column is the same commit without the changes, built the same way. Sign-off ran with ``--only slack -j 4`` on each.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 build
     - 5f6ec93, margin 0.35 ns
     - 5f6ec93 with the fix, margin 0.05 ns
   * - sign-off setup at slow
     - +0.482
     - +0.483
     - +0.421
   * - flow's final setup at slow
     - +0.461
     - +0.461
     - +0.421
   * - own single-corner setup at slow
     - +0.155
     - +0.155
     - +0.421
   * - largest difference of these three
     - 0.327
     - 0.328
     - 0.0005
   * - sign-off hold at fast
     - +0.132
     - +0.132
     - +0.127
   * - flow's final hold at fast
     - +0.138
     - +0.137
     - +0.126
   * - standard cells, area
     - 32,859, 440,999 um2
     - 32,858, 440,992 um2
     - 32,602, 439,226 um2

.. list-table:: Rebuilt partition, sign-off's ten worst, setup at slow, ns
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow
     - own
   * - ``u_table_coeffs.next_coef[266]``
     - +0.4214
     - +0.4209
     - +0.4214
   * - ``u_table_coeffs.next_coef[12]``
     - +0.4509
     - +0.4508
     - +0.4509
   * - ``u_table_coeffs.next_coef[11]``
     - +0.4540
     - +0.4540
     - +0.4540
   * - ``u_table_coeffs.echo_coef[0]``
     - +0.4587
     - +0.4583
     - +0.4587
   * - ``u_table_coeffs.next_coef[86]``
     - +0.4672
     - +0.4673
     - +0.4672
   * - ``u_table_coeffs.next_coef[142]``
     - +0.4673
     - +0.4671
     - +0.4673
   * - ``u_table_coeffs.next_coef[10]``
     - +0.4688
     - +0.4687
     - +0.4688
   * - ``u_table_coeffs.next_coef[3]``
     - +0.4688
     - +0.4686
     - +0.4688
   * - ``u_table_coeffs.next_coef[93]``
     - +0.4750
     - +0.4750
     - +0.4750
   * - ``u_table_coeffs.next_coef[1]``
     - +0.4752
     - +0.4749
     - +0.4752

With the kit's Liberty the own session still reads the rebuilt partition at +0.197 ns, 0.22 to 0.27 ns below sign-off on these endpoints.
The figures session itself (``make build/figures/sessions/ec_pair_func_slow.txt``) read +0.421 ns.

Not checked
-----------

- Only the slack group of sign-off ran on the rebuilt partition. The whole command, DRC, LVS, equivalence and the committed views (``rebuilt``) were not run. The views under ``views/ec_pair`` still come from the release layout and will differ from the built ones.
- The top was not laid out again, so the flat check, the top's figures and the timing figures other than ``ec_pair`` func at slow were not made on the rebuilt partition. On the release layouts the flat check read +0.506 ns at slow with the platform's Liberty, against +0.155 ns with the kit's.
- The top's SPEF comes from the router's extraction, with the same 2 ohm cuts. It was not compared with sign-off's.
- The route stage still extracts with the router for its hold repair, so that repair sees the short cuts and heavy short nets. Hold at fast agreed within 0.001 ns at the end, but the route stage's own hold figures were not compared with sign-off's.
- Synthesis still reads the kit's revision 0.1.4 of the cells' Liberty. That only makes it more careful, and it was not changed.
- The fast and typical corners, the shift mode and hold were compared only by their worst slack, not endpoint by endpoint.
- The margin rests on two layouts of one netlist. A near-critical SRAM read that gets hold buffers at the route stage is not covered by it.

On the release 1.1 layouts
--------------------------

The top's delivered SPEF now also comes from OpenROAD's extraction of its routed DEF (``flow/top/extract.tcl``), so the views, the project's sessions and the hand-off read the parasitics that sign-off extracts at both levels.
The flow's own final-stage reports at the top still read the router's extraction.
The partition's port nets and buffers were then kept from repair, which moved its worst setup path to ``loop_delay[3]`` into ``u_table_coeffs.echo_coef[0]``.
On the build of commit 1cc4179, recorded by the whole sign-off run (runs/runs.rst, row 7):

==============================================  =============  ============
session                                         ec_pair setup  ec_pair hold
==============================================  =============  ============
flow, final timing stage (slow, fast)           +0.372         +0.131
project's timing figures (OpenSTA, one corner)  +0.375         +0.132
sign-off                                        +0.375         +0.132
==============================================  =============  ============

The flow reads 3 ps below the other two, within the 0.05 ns margin.
The flat check now reads setup +0.629 ns at slow and hold +0.079 ns at fast.
