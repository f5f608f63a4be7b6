Block views under the sign-off timer's rule
===========================================

Release 4.2 hands release 4.1's layouts off again, with views that agree with the routed top at every port, mode and corner.
Release 4.1's block view check (``make view-check-top``) passed 165 of its 168 comparisons; the three misses were all on ``cfg_in_valid``'s hold at slow.
This record reads that port's worst hold path in both timers, cell by cell, and gives the fix and what it changed.

The layouts
-----------

Every figure below before the recorded run comes from the flow's build of commit a81dd51 and its successors in one checkout (``make views-top``, 8 threads).
Its routed DEFs of both levels equal, byte for byte, those of release 4.1's recorded run of commit b874950, and the top's DEF stayed the same through every change below.
On these layouts ``make view-check-top`` failed on the same three lines as in release 4.1's recorded run:

::

   FAIL func    slow  ``cfg_*`` inputs       hold      -0.0318 ns at cfg_in_valid, beyond 0.025 ns
   FAIL shift   slow  ``cfg_*`` inputs       hold      -0.0337 ns at cfg_in_valid, beyond 0.025 ns
   FAIL capture slow  ``cfg_*`` inputs       hold      -0.0337 ns at cfg_in_valid, beyond 0.025 ns
   165 passed, 3 failed

The path, read by both timers
-----------------------------

``make view-path-reading`` reads ``cfg_in_valid``'s worst hold path at slow in each mode in three sessions:

- the router's timing session as the views are written (``flow/top/views.tcl``: the routed database, the kit's slow cells, the partition's slow view, the top's slow SPEF, the mode's SDC without drivers, propagated clocks), without any timing rule, as release 4.1 wrote its views;
- the same session with the views' timing rule (below);
- the sign-off timer's session of the view check (``scripts/port_windows.tcl``: the routed netlist with the same Liberty, SPEF and SDC).

Each session (``scripts/path_reading.tcl``) writes the timer's path report, every Liberty arc between each cell's pins with its ``when`` condition and its delay before derates, and the timer's delay calculation of each cell; ``scripts/path_reading.py`` sets them side by side in ``runs/paths/view_hold_path.rst`` (generated, on commit 14f76c6's flow and the layouts above).
The arc taken is the smallest of the arcs of the path's transition, as an early path takes it; arcs of equal delay are all named.
The script was seen to fail on a path report with a line that it could not read, on a missing delay calculation file and on a session of another port, whose path differs.

In all three modes every session reads the same path: ``input1143`` (buf_4), ``_2439_`` (nand2_2), ``_3201_`` (nor3_1), ``_4147_`` (nand2_1), ``_4149_`` (a22oi_1), ``_4150_`` (inv_1) to ``u_cfg_packet.collect_write``.
Input slews, loads and arcs agree at every cell; the delays differ at two cells only, and only in the session without the rule (functional mode; shift and capture read the same cells):

=============  ==============  =================  ===============  =========  =================  ==================  ==============  ======================  ========================
cell           Liberty cell    arc                input slew (ns)  load (pF)  router, no rule    router, views' rule  sign-off timer  arc taken (both)        router's own term (ns)
=============  ==============  =================  ===============  =========  =================  ==================  ==============  ======================  ========================
``_4149_``     sg13g2_a22oi_1  A1 rise -> Y fall  0.0758           0.0058     0.0936             0.1226              0.1226          default, A2*B1 (equal)  -0.0306 (delay), -0.0160 (slew)
``_4150_``     sg13g2_inv_1    A fall -> Y rise   0.0724 / 0.0822  0.0033     0.0554             0.0589              0.0589          default                 none; its input slew follows
=============  ==============  =================  ===============  =========  =================  ==================  ==============  ======================  ========================

The path's slack at slow reads +0.7130 ns (func) and +0.7547 ns (shift, capture) in the router's session without the rule, and +0.7443 and +0.7880 ns in the sign-off timer's: 0.0313 and 0.0333 ns apart, the view check's 0.0318 and 0.0337 ns.
With the rule, the router reads +0.7462 and +0.7880 ns; the 0.0019 ns left in the functional mode is in the clock network's delay (2.6351 against 2.6346 ns at the launch, 2.9175 against 2.9189 ns at the capture), not in the data path.

The cause is not the Liberty's state-dependent arcs.
``_4149_`` has, from A1 to Y, a default arc and an arc under ``A2*B1``; both timers time both, their delays are equal at this slew and load (table value 0.1291 ns, 0.1226 ns after the 0.95 early derate), and both take them alike.
The cell's A1 is ``_2210_`` and its B2 is ``_2211_``, the same net through the inverter ``_4148_``: two inputs that carry one signal.
The router's timer times such inputs as switching together and takes a term off the table's early delay and slew (its delay calculation prints "Inputs that switch together: delay -0.0306, slew -0.0160"); the sign-off timer times each input on its own.
The router's setting ``set_joint_inputs`` holds that rule, and is on by default.
Release 3.0's record ("Layout of the banked partition", section Block views against the routed top) put the same port's miss down to the state-dependent arcs from the delays alone; the arcs and the router's delay calculation were not read there.

The fix
-------

The views' sessions of both levels (``flow/pair/views.tcl``, ``flow/top/views.tcl``) source the router's setting that times inputs one by one, as the sign-off timer does (the make variable ``PNR_VIEW_SESSION``, in the views' stamps; the integration notes, section Block views, give the reason).
The partition's views are written so too, since the top's sign-off and the top's layout read them.
The layout stages keep the router's default: the term lowers early delays only (the arc's late delay stayed at 0.18 ns), so their hold repair reads the layout on the safe side of sign-off.

The partition's views changed only in their hold checks, which ask up to 0.033 ns less (``coef_req`` at slow; 0.016 ns at fast, ``mu_next[0]``).
The top was laid out again on them and its routed DEF stayed the same.
The top's views changed in their hold checks (``cfg_in_valid`` up to 0.033 ns less at slow, 0.014 ns at fast; the other ``cfg_in_data`` bits up to 0.008 ns) and, in the shift views only, in the early clock-to-output table of ``cfg_out_data[5]`` (up to 0.008 ns later); every hold check of both levels asks the same or less than before, and no other table moved (the views compared table by table).
The LEFs did not change.

``make view-check-top`` on the same layouts then passed all 168 comparisons; the largest difference was 0.014 ns (``cfg_out_data[6]``'s latest output at slow in shift and capture, where the view gives the output later than the routed block, the safe side), and ``cfg_in_valid``'s hold difference at slow moved from -0.0318 to +0.0015 ns (func) and from -0.0337 to -0.0004 ns (shift, capture), and is at most 0.0032 ns at any corner (typical, func).
``make view-check-top-bad``, ``make handoff-check`` and its bad case and ``make lef-compare`` passed on them.

The recorded run
----------------

Release 4.2's recorded run (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 11f4d0d with an empty build folder, 6896 s) built the same layouts: both routed DEFs, netlists and LEFs equal those of release 4.1's recorded run byte for byte, its GDS and SPEF differ from them only in their dates (the GDS compared record by record, the dates of its library and cells left out), the built views equal the ones committed under ``views/``, sign-off's record (``runs/signoff.csv``) was written again unchanged, and the timing figures and paths that it regenerates changed only in their first line.
It ended in SIGNOFF PASS at ``ec_pair`` (31 checks passed) and at ``greengage_ec`` (32 passed), and every own check and bad case passed: the view check with 168 of 168 (largest difference 0.014 ns, ``doc/integration_views.rst``), the flat timing, the clock arrival, the trial route, the macro paths (B_DOUT 0.859 ns, B_REN 0.975 ns, B_ADDR 1.477 ns, as in release 4.1), ``make clock-stability`` (0.968, 0.950 and 0.944 ns) and its bad case (1.230, 1.248 and 1.102 ns), and the idle memory test proof.
``make view-path-reading`` in that checkout gave ``runs/paths/view_hold_path.rst`` again, equal to the first reading but for its header. ``signoff run ... --release`` in the same checkout ended in SIGNOFF PASS at both levels (32 and 33 checks passed, record 20 of 20).

An earlier recorded run of commit 0d6bd92, which holds the same flow but the idle proof's 1200 s budget, ended the same way in 8249 s beside other runs, with one exception: the idle memory test proof's search ran out of its budget (``INCONCLUSIVE``) on inputs equal byte for byte to those that four other runs proved in 3 to 5 minutes (``tools/proofs.rst``). The budget became 2400 s at commit 11f4d0d, and the run above was made from that commit.
