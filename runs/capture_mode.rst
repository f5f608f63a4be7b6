Capture mode and resets in scan
===============================

Release 1.0 timed two modes, func and shift.
Capture (``scan_mode`` high, ``scan_en`` low) was simulated by the testbench but had no constraints, and in shift the raw resets were released from hold, so removal read "no path" in shift at both levels.
We added a third mode, ``capture``, at both levels, gave the reset ports input delays on clk_scan in shift and capture, and let the layout flow time and repair the capture scenes.

All figures come from the working tree on commit 5f6ec93 with these changes uncommitted, built by ``make THREADS=4 final-pair views-pair final-top gds-top`` into the clone's own build folder.
"Before" is the same flow without the changes (the layouts of 5f6ec93), timed with the new constraints.

Capture paths that failed hold
------------------------------

In capture both clock muxes pass clk_scan, so the former clk_mgmt and clk_sym registers share one clock, and the configuration crossing's request, acknowledge and held words become paths of that clock.
The first capture report of the top's routing stage, before any repair on the capture scenes, had one failing endpoint (``groute_capture_hold.rpt``, capture at fast, global routes).

::

    Startpoint: u_cfg_packet.req$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_scan)
    Endpoint: u_cfg_regs.u_req_sync.meta$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_scan)
       0.001    1.665 ^ u_cfg_packet.req$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.160    1.825 v u_cfg_packet.req$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       0.001    1.975 ^ u_cfg_regs.u_req_sync.meta$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      -0.093    1.895   library hold time
              -0.070   slack (VIOLATED)

The request leaves the clk_mgmt tree at 1.665 ns and is captured on the clk_sym free branch at 1.975 ns, with nothing but a wire between them.
The shift balance evens the clk_mgmt registers out against the top's mean clk_sym register and leaves them 0.2 ns early on the global routes, and the synchronizer's first stage sits at the late end of the free branch, so the request's hold is short by the difference.
In the final layout the held words have +0.39 ns or more at fast, and the acknowledge and the held response +0.19 ns or more.

On the 5f6ec93 layouts no capture path failed.
The shift repair had already covered these paths, because the timer checks the functional D pins in shift as well and the shift constraints then time the same clk_scan paths.
That cover was incidental, and a timer that honours ``scan_en`` on the scan flops would have left capture hold unchecked.

Fix
---

Capture is now a mode of its own in every timing session of the flow.

- At the partition, ``read_block_modes`` defines capture scenes at slow and fast beside those of func and shift, and the hold repairs of the clock tree and routing stages hold all six scenes.
- At the top, the routing stage adds the capture mode before the repairs on global routes, and every hold repair after that holds the capture scenes as well. The final stage reports capture slack, recovery and removal.

The repair put a hold cell on the request path, which has +0.41 ns at fast in the final layout, and the clk_mgmt and clk_sym trees stay balanced by the shift balance as before.
No path was left unmet, so no exception and no masking in pattern generation is needed.

Resets in scan
--------------

The specification now states the tester's reset timing (section Scan, Resets in scan).
The tester changes every reset port in the first 5.0 ns after a rising clk_scan edge, counted from the mean register arrival, holds the resets high through shift, and may pulse them in capture.
The top's shift and capture constraints give ``rst_sym_n``, ``rst_mgmt_n`` and ``rst_pair_n[3:0]`` input delays of 0.0 and 5.0 ns on clk_scan, which is the locked shift budget of every port.
The partition's give ``rst_n`` 0.0 and 8.0 ns, the top's window plus up to 3.0 ns for the path from the ports through the AND gate to the partition pin.
That path is 2.35 ns at slow (``rst_sym_n`` to ``u_pair1/rst_n``) and 0.29 ns at fast (``rst_pair_n[3]`` to ``u_pair3/rst_n``).
The partition's registers lag the top's reference register under clk_scan by 0.08 ns at fast and 0.13 ns at slow (release figures, doc/stop_restart_reset_timing.rst), less than the top's shortest path, so the partition's minimum of 0.0 ns takes no credit for that path.
The hold false path and the maximum delay on the reset ports are gone from both shift files, and func keeps its own.

The synchronizer's first stage in the partition takes ``rst_n`` almost straight from its port buffer, and its removal was +0.03 ns at fast before repair.
Hold repair at first put its delay cell between the port and the buffer, which the flow's port check refused, so the port net of ``rst_n`` is now held as it is and the delay goes behind the buffer.

Results
-------

Sign-off's worst slack in ns, setup and output setup taken together, hold and output hold likewise.
Every slack is positive, so every TNS is 0.

ec_pair
~~~~~~~

=======  ======  ===============  ===============  ================  ===============
mode     corner  setup            hold             recovery          removal
=======  ======  ===============  ===============  ================  ===============
func     slow    0.483 / 0.481    0.368 / 0.361    1.952 / 1.934     0.969 / 0.979
func     typ     1.538 / 1.527    0.234 / 0.240    4.205 / 4.197     0.568 / 0.573
func     fast    1.819 / 1.819    0.132 / 0.131    5.501 / 5.496     0.347 / 0.350
shift    slow    6.239 / 6.284    0.368 / 0.361    6.773 / 5.830     0.205 / 0.393
shift    typ     6.722 / 6.751    0.234 / 0.240    8.965 / 8.004     0.095 / 0.211
shift    fast    6.987 / 7.003    0.132 / 0.131    10.221 / 9.245    0.040 / 0.116
capture  slow    6.239 / 6.284    0.368 / 0.361    6.773 / 5.830     0.205 / 0.393
capture  typ     6.722 / 6.751    0.234 / 0.240    8.965 / 8.004     0.095 / 0.211
capture  fast    6.987 / 7.003    0.132 / 0.131    10.221 / 9.245    0.040 / 0.116
=======  ======  ===============  ===============  ================  ===============

Each cell reads before / after.
The partition's "before" run still had a 7.0 ns maximum on ``rst_n``, and the move to 8.0 ns accounts for the lower recovery after.
The worst removal in scan is ``rst_n`` to ``u_reset_sync.meta_n`` at every corner.

greengage_ec
~~~~~~~~~~~~

=======  ======  ===============  ===============  ================  ===============
mode     corner  setup            hold             recovery          removal
=======  ======  ===============  ===============  ================  ===============
func     slow    0.855 / 0.849    0.347 / 0.303    1.655 / 2.136     1.015 / 0.795
func     typ     2.318 / 2.005    0.227 / 0.193    4.007 / 4.298     0.594 / 0.462
func     fast    2.846 / 2.624    0.153 / 0.124    5.362 / 5.514     0.360 / 0.281
shift    slow    6.369 / 6.168    0.338 / 0.303    7.077 / 7.036     0.851 / 0.902
shift    typ     7.576 / 7.441    0.175 / 0.193    9.907 / 9.887     0.498 / 0.544
shift    fast    8.261 / 8.175    0.070 / 0.124    11.523 / 11.490   0.289 / 0.349
capture  slow    6.369 / 6.168    0.338 / 0.303    7.077 / 7.036     0.851 / 0.902
capture  typ     7.576 / 7.441    0.175 / 0.193    9.907 / 9.887     0.498 / 0.544
capture  fast    8.261 / 8.175    0.070 / 0.124    11.523 / 11.490   0.289 / 0.349
=======  ======  ===============  ===============  ================  ===============

With the release constraints, shift removal read "no path" at both levels and capture was not timed at all.
Shift and capture give the same worst paths at both levels, since the timer checks the functional D pins in shift too.

Functional timing moved by a few picoseconds in the partition.
The top moved further (setup at typical 2.318 to 2.005 ns, hold at fast 0.153 to 0.124 ns), because the rebuilt partition's view changed its clock pin load from 0.0981 to 0.0947 pF and the top's tree and repairs followed.
The top's layout carries 247 hold cells where it carried 156, and its design area grew by 2,047 um2.
We did not sort the extra cells by the mode that asked for them.

The flow's own final reports give the same picture.

=============  ============  ===================  ===================
level          scene         before setup / hold  after setup / hold
=============  ============  ===================  ===================
ec_pair        slow          0.461 / 0.360        0.457 / 0.356
ec_pair        fast          1.802 / 0.137        1.802 / 0.137
ec_pair        capture slow  not timed            5.813 / 0.356
ec_pair        capture fast  not timed            7.007 / 0.128
greengage_ec   slow          0.840 / 0.340        0.900 / 0.300
greengage_ec   fast          2.840 / 0.110        2.640 / 0.120
greengage_ec   capture slow  not timed            5.760 / 0.300
greengage_ec   capture fast  not timed            8.020 / 0.120
=============  ============  ===================  ===================

The partition's capture removal in the flow is +0.40 ns at slow and +0.13 ns at fast, and the top's +0.80 ns and +0.29 ns.

The flat check (``make flat-timing``) now runs six sessions and fails a mode whose removal has no path.
It passed 24 of 24 checks, with 9,975 removal endpoints in shift and in capture, every reset pin of the block.

=======  ======  ======  =====  ========  =======
mode     corner  setup   hold   recovery  removal
=======  ======  ======  =====  ========  =======
func     slow    0.153   0.264  1.848     0.789
func     fast    2.479   0.097  5.480     0.275
shift    slow    6.091   0.264  5.857     0.871
shift    fast    8.151   0.097  11.116    0.285
capture  slow    6.091   0.264  5.857     0.871
capture  fast    8.151   0.097  11.116    0.285
=======  ======  ======  =====  ========  =======

The worst flat removal in scan is ``rst_pair_n[3]`` to ``u_pair3/u_reset_sync.meta_n``.
On a bad input, the release shift constraints, the same session failed as it should.

::

    shift  fast  removal           0      none      0.000        0 FAIL

Sign-off
--------

Both levels ran ``signoff run ... --only slack,electrical,sdc,constrained,crossings -j 4``, before and after.

============  ======  ===========  ======  ===========  ===========  ======
level         run     crossings    slack   electrical   constrained  sdc
============  ======  ===========  ======  ===========  ===========  ======
ec_pair       before  PASS 6/6     63/63   28/28        26/26        29/29
ec_pair       after   PASS 6/6     63/63   28/28        26/26        29/29
greengage_ec  before  PASS 11/11   72/72   28/28        26/26        31/31
greengage_ec  after   PASS 11/11   72/72   28/28        26/26        31/31
============  ======  ===========  ======  ===========  ===========  ======

Each run ended in SIGNOFF PARTIAL, as ``--only`` does.
After the change the top also passed ``exceptions`` (3 of 3) and ``clocks`` (18 of 18).
The crossing check searches capture and takes the resets there by their scheme other entries (2,383 reset pins in the partition), and it does not search shift.

Not run or not checked
----------------------

- No whole sign-off ran, and the groups ``exceptions`` and ``clocks`` were not run at the partition. The ``record`` check will compare with figures that predate these layouts.
- The committed partition views were not updated, so ``rebuilt`` will fail until they are.
- The partition's timing views are written in functional mode, so at the top the scan reset path into a partition is judged by the partition's own window and by the flat check, not through the view.
- The generated tables of doc/stop_restart_reset_timing.rst and the timing figures still cover func and shift only, and the hand-off folder still carries two constraint files a level.
- The partition's reset tree is being rebuilt by another change. The worst scan removal in the partition is at the synchronizer, which ``rst_n`` reaches before the tree, so the windows were not set against the present tree.
- Gatesim, the bench and the scan simulations were not run, since no RTL or bench changed.

On the release 1.1 layouts
--------------------------

The whole sign-off run of commit 1cc4179 (runs/runs.rst, row 7), with the reset trees, the spares and the views committed, passed at both levels with all three modes.
Its worst figures in the scan modes, in ns, shift and capture alike:

============  ======  ======  ======  ========  =======
level         corner  setup   hold    recovery  removal
============  ======  ======  ======  ========  =======
ec_pair       slow    +6.293  +0.363  +9.214    +0.493
ec_pair       fast    +7.006  +0.132  +10.505   +0.169
greengage_ec  slow    +6.126  +0.367  +11.154   +0.750
greengage_ec  fast    +8.172  +0.078  +13.068   +0.300
============  ======  ======  ======  ========  =======

The timing figures and the stop, restart and reset tables now cover capture, and the hand-off carries the capture SDC of each level.
The partition's worst scan removal stays at its synchronizer (``rst_n`` to ``u_reset_sync.sync_n``), as expected above.
