greengage-ec release notes
==========================

Release 4.3
-----------

Release 4.3 mends the configuration decoder's view of ``rst_sym_n``, which reached the decoder's logic between clk_mgmt edges, and lays out and signs off the top again with it.
The block's ports, pins, pin order and outline, the partition and its layout, every locked limit, target and power goal are release 4.2's; the function at the ports changes only in when ``cfg_in_ready`` falls and rises after ``rst_sym_n`` (interface description, sections Configuration packets and Where requests meet).

What changed since release 4.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL, at commit 8218e10, the last change to the RTL: the decoder (``ec_cfg_packet``) reads ``rst_sym_n`` only through a retiming flop without reset, ``rst_sym_mgmt_n``, behind the clk_mgmt synchronizer ``u_rst_sym_mgmt``, so ``cfg_in_ready`` and the load enables of its state, count, request, collected bytes, held request and response registers change only at clk_mgmt edges. The view falls at the first clk_mgmt edge after ``rst_sym_n`` falls (or the second, where the fall meets that edge's setup window) and rises at the third after ``rst_sym_n`` rises (specification, section Configuration crossing). Before, the synchronizer's cleared stage fed that logic at once, so a retrain during a transfer could hang the port until ``rst_mgmt_n``, answer a read with the previous transfer's data or split the byte count (run record "The configuration decoder's view of rst_sym_n").
- Functional SDC: ``rst_sym_n`` to clk_mgmt is bounded by 8.0 ns (one clk_sym period; was 40.0 ns, shared with ``rst_mgmt_n``), since the one-flop view relies on it; the top's crossing entry for ``rst_sym_n`` names the retiming flop.
- Reference model and testbench: the model has the retiming stage; the bench checks that ``cfg_in_ready`` changes only at a rising clk_mgmt edge or at ``rst_mgmt_n``'s fall and stays low while the modelled view or ``rst_mgmt_n`` is asserted, and the reset sweep takes a response loaded up to the view's falling edge as the access performed before the reset. ``tests/faults/async_decoder_view.patch`` puts the old connection back, and sign-off's fault entry requires the bench to fail on it.
- ``make reset-reach`` follows every raw reset through each level's RTL and fails where one reaches a register's data or enable pin, a black box's pin or an output port through logic, unless the register is cleared at once by the same resets, samples the net directly, or is listed with its reason in ``tests/reset_reach/allowed.toml``; ``make reset-reach-bad`` runs it on the old connection, with a stale list entry and an unreadable netlist. ``make check`` and ``make signoff`` run both.
- ``make replay-bad`` has a third bad case: the RTL with the request synchronizer's first stage without reset (``tests/faults/req_sync_first_stage_free.patch``), sign-off's top mutant survivor 18 (design review, section Mutant survivors of release 4.3).
- The top is laid out again; its views are new. The shift and capture views have no combinational arc from ``rst_sym_n`` to ``cfg_in_ready``, so the block view check compares 156 pairs (was 168).
- Interface and specification: the first symbol after ``rst_sym_n`` with d = 0, no ID value in the metal-only ECO section, and seven behaviours that they had left unstated (a write to a read-only register, byte 0's bits 6:2, MEMSTATUS around a partition reset, a change of d or s in mid-stream, the L of the LMS hold, E1 at wake, and when the memory test's injection applies).

Runs
~~~~

- The recorded run of commit c9d1887: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder, 7561 s beside the landing checks. It ended in SIGNOFF PASS at ``ec_pair`` (31 checks passed) and at ``greengage_ec`` (32 passed), and every own check and bad case passed. At the top setup is +0.353 ns and hold +0.122 ns, and the block draws 212.54 mW (goal 215.8); the partition's figures are release 4.2's (+0.354 ns, +0.132 ns, 51.36 mW, mean insertion 0.944 ns at slow). The flat block has +0.351 ns of setup and +0.129 ns of hold in every mode, the view check passes 156 of 156 (at most 0.0104 ns), the clock arrival is 2.400 and 1.013 ns, ``make clock-stability`` read 0.968, 0.950 and 0.944 ns, and the idle memory test proof took 536 s. Commit d74d49f holds the files that it regenerated (run record "The configuration decoder's view of rst_sym_n").
- In the same checkout, ``signoff run ... --release`` ended in SIGNOFF PASS at ``ec_pair`` (32 checks passed, record 20 of 20) and at ``greengage_ec`` (33 passed, record 20 of 20), in 975 s and 1224 s side by side, DRC and LVS included.
- A first recorded run, of commit cd7a1d2, reached the clock tree stability check with the same figures in sign-off's record before the machine was shut down, and its build was lost.
- The landing checks (``.ci/run``) on a clean clone of c9d1887 with an empty HOME passed 81 of 81 steps in 1771 s beside the recorded run, and commit cf3027a (the release's records and documents) in 1551 s alone; commit cd7a1d2 passed 81 of 81 in 2498 s beside its recorded run. Later commits change documents only.

Known limitations
~~~~~~~~~~~~~~~~~

- The top's setup margin at slow is +0.353 ns (release 4.2: +0.637 ns), and the flat block's +0.351 ns: the worst path runs from ``control_echo_q`` through a buf_2 and a buf_1 (0.96 ns, 0.97 ns slew) that repair placed on the LMS enable net to partition C's ``echo_lms_enable``. It meets the limit and was not repaired further.
- The reset reach check's allowed list rests on reasons read from the RTL (held request and response words that are loaded whole again before they are used, the partitions' reset pins, the clock gates' enables, the configuration and sample outputs), not on a proof. Among them are the clock gates' enables, which ``rst_sym_n`` raises between clk_sym edges when it ends a quiet period, so that one gated pulse may come short; every register that such a pulse reaches is under reset then or cleared within three partition clock edges.
- Release 4.2's limitations stay: the layout stages keep the router's rule for inputs that switch together, the idle memory test proof's search time varies, the top's leaf trees move with the top's netlist, the partition's skew is 0.395 ns at slow, the memory test's gate groups stay spread by placement, the macro leads are tuned on placement estimates, and so do release 4.0's on the NEXT bits 31:30, the mutant survivors, the proofs' models and the typical-only SRAM power.

Release 4.2
-----------

Release 4.2 hands release 4.1's layouts off again, with block views that agree with the routed top at every port, mode and corner, from a release commit whose own ``make signoff`` passes every check.
The RTL (frozen at commit 64b4790), the testbench, the model, the constraints, every locked limit and every layout script are release 4.1's, and so are both levels' layouts: the routed DEFs equal those of release 4.1's recorded run byte for byte, and every figure that sign-off records equals release 4.1's.

What changed since release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The views of both levels are written under the sign-off timer's rule for a gate whose inputs carry one signal (a net and its complement): the router's timer, which writes them, took such inputs as switching together and shortened the gate's early delay, which made the block's views ask ``cfg_in_valid`` for up to 0.034 ns more hold at slow than the routed top needs. The setting is the router's own (``tools/view_session.tcl``, make variable ``PNR_VIEW_SESSION``) and both levels' view scripts read it (integration notes, section Block views; run record "Block views under the sign-off timer's rule").
- ``make view-check-top`` passes all 168 comparisons and is a plain step of ``make check`` again; the landing checks' listed-miss wrapper is gone.
- ``make view-path-reading`` reads ``cfg_in_valid``'s worst hold path at slow in each mode in the router's session as the views are written (without and with the rule) and in the sign-off timer's session of the view check, with every cell's slew, load, delay, Liberty arc and any term of the router side by side (``runs/paths/view_hold_path.rst``). ``make check`` runs it.
- Both levels' Liberty views are committed again (``views/ec_pair``, ``views/greengage_ec``); their hold checks ask the same or less than release 4.1's, and the shift views' earliest ``cfg_out_data[5]`` comes up to 0.008 ns later. The LEFs are unchanged.
- The top's views now wait for the top's SPEF, which their stamp had read without making it.
- The idle memory test proof's budget is 2400 s (was 1200 s), since the same job ran out of 1200 s once where other runs proved it in 3 to 5 minutes (``tools/proofs.rst``).

Runs
~~~~

- The recorded run of commit 11f4d0d: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder, 6896 s. It ended in SIGNOFF PASS at ``ec_pair`` (31 checks passed) and at ``greengage_ec`` (32 passed), and every own check and bad case passed, the view check (168 of 168, largest difference 0.014 ns), the idle memory test proof and the clock tree stability check's bad case among them. Its layouts equal release 4.1's recorded run's byte for byte, sign-off's record was written again unchanged (setup +0.354 and +0.637 ns, hold +0.132 and +0.109 ns, 51.36 and 212.69 mW, mean insertion 0.944 ns at slow), and ``make clock-stability`` read 0.968, 0.950 and 0.944 ns again.
- A first recorded run, of commit 0d6bd92 with the idle proof's 1200 s budget, ended the same way in 8249 s beside other runs, but for the idle memory test proof, whose search ran out of its budget (``INCONCLUSIVE``) on inputs that four other runs proved in 3 to 5 minutes; commit 11f4d0d doubled the budget.
- In the same checkout, ``signoff run ... --release`` ended in SIGNOFF PASS at ``ec_pair`` (32 checks passed, record 20 of 20) and at ``greengage_ec`` (33 passed, record 20 of 20), in 781 s and 961 s side by side, DRC and LVS included.
- The landing checks (``.ci/run``) on clean clones with an empty HOME: commit 1b50adf passed in 1591 s and the release commit 11f4d0d in 1562 s, both beside sign-off runs, and commit abbc5f6 (the release's records and documents) in 1282 s alone, each 79 steps with no failure and no listed miss. Later commits add records and documents only.

Known limitations
~~~~~~~~~~~~~~~~~

- The layout stages keep the router's rule for inputs that switch together, so their own timing reads such gates' early delays shorter than sign-off does (0.031 ns at ``cfg_in_valid``'s a22oi_1), which makes their hold repair err on the safe side.
- The idle memory test proof's search time varies on the same inputs (3 to 5 minutes in most runs, over 1200 s once); a search that runs out of its 2400 s budget fails the target and the landing checks.
- Release 4.1's other limitations stay: the top's leaf trees are built by the router's builder and move with the top's netlist, the partition's skew is 0.395 ns at slow, the memory test's gate groups stay spread by placement, and the macro leads are tuned on placement estimates; so do release 4.0's on the NEXT bits 31:30, the mutant survivors, the proofs' models and the typical-only SRAM power.

Release 4.1
-----------

Release 4.1 is release 4.0 laid out again, with the partition's clock tree built to a written plan (specification, section Clocks, "Partition clock tree"), so that its insertion, which chip integration takes from the views, no longer moves with the netlist.
The RTL, the block's and the partition's pins, pin order and outline, the function, the testbench and the model are release 4.0's, and every locked limit, target and power goal stays.
The partition's mean insertion at slow is 0.944 ns (release 4.0: 1.319 ns), within 0.015 ns over three netlists, the flat block's hold at fast is +0.132 ns in every mode (release 4.0: +0.011 ns), and the final placement routes globally without overflow.

What changed since release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The partition's tree is built by the flow's own script in place of the router's tree builder: every register four cells from the clock pin (root, branch, tap or gate, leaf), the coefficient words' gates in place of a tap, the memory test's three gates one level higher with drivers beside them, three roots and a macro root at the pin, leaves and taps sized for their load, the nets above the leaves on Metal4 and Metal5. The tree stage writes the plan's table and stops on a register at another depth, an inverted gate clock or a fanout over 8 (``reports/cts_plan.txt``).
- Each macro branch hangs on the macro root through a buffer of its own and is tuned again once all six stand, until every lead lies within 0.2 to 0.3 ns at slow.
- A soft blockage over the south-west channel's rows keeps the NEXT estimates' registers and buffers out of them, so the final placement's trial global route has no overflow (release 4.0: 72 tracks on 46 gcell edges), which ``make trial-route-overflow`` now holds, with a bad case (run record "Trial global route of the banked floorplan", section Release 4.1).
- ``make clock-stability`` lays the partition out from the memory test units of commits 3e9b3cc and 6d2e491 and from release 4.0's, each in its own build folder, and fails if sign-off's means spread by more than 0.05 ns or exceed 1.00 ns; its bad case builds the same netlists with release 4.0's placement and tree scripts. ``make signoff`` runs both.
- The top's clock tree, route and final stages wait for the partition's fast view.
- The views of both levels are new (``views/ec_pair``, ``views/greengage_ec``); the block's pins and shapes stay release 1.2's (integration notes, section Partition insertion).

Runs
~~~~

- The recorded run of commit b874950: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder, 6449 s. It ended in SIGNOFF PASS at ``ec_pair`` (31 checks passed) and at ``greengage_ec`` (32 passed). At the partition the mean insertion is 0.944 ns at slow, 0.623 ns at typical and 0.433 ns at fast, with 0.395 ns of skew, 0.225 ns of port skew and 90.4 ps of clock-pin slew, setup +0.354 ns and hold +0.132 ns, and 51.36 mW (goal 52.3); at the top setup +0.637 ns and hold +0.109 ns, and 212.69 mW for the block (goal 215.8). Commit cb48f64 holds its figures and the files that it regenerated.
- Every own check of that run passed, the flat timing (+0.641 ns and +0.132 ns in every mode), the clock arrival (2.347 and 0.996 ns), the trial route's overflow (0) and ``make clock-stability`` (0.968, 0.950 and 0.944 ns) among them, but two. The block view check failed on ``cfg_in_valid``'s hold at slow (165 of 168 within), the listed miss below. The stability check's bad case could not build release 4.0's tree with that commit's common scripts; commit 69733d4 mends the macro branch probe, whose layouts equal the recorded run's (``final.def`` and the views compared), and the bad case, run again in that checkout, fails as it must (1.230, 1.248 and 1.102 ns, a spread of 0.146 ns).
- In the same checkout, ``signoff run ... --release`` ended in SIGNOFF PASS at ``ec_pair`` (32 checks passed, record 20 of 20) and at ``greengage_ec`` (33 passed, record 20 of 20), in 1318 s and 1430 s side by side, DRC and LVS included.
- The landing checks (``.ci/run``) on clean clones with an empty HOME: ffcf744 passed in 1514 s, and 88b0bb9 in 2070 s beside the recorded run, each 77 steps with the block view check as the listed miss; commit 8015b96, whose layouts passed the view check, passed 76 of 76 in about 26 minutes. Later commits change documents only.

Known limitations
~~~~~~~~~~~~~~~~~

- The block view check fails on ``cfg_in_valid``'s hold at slow, where the view asks 0.032 ns more than the routed top gives (limit 0.025 ns), on the safe side for the chip. Release 3.0 failed on the same port through the timers' difference on sg13g2_a22oi_1's state-dependent arcs (run record "Layout of the banked partition", section Block views against the routed top), and release 4.1's path passes one such cell again; the landing checks run the check as a listed miss, as in release 3.0.
- The top's leaf trees are still built by the router's builder, whose result moves with the top's netlist: a layout of commit 898759e with the soft blockage put the top's registers at 2.162 ns at slow, outside ``make clock-arrival``'s window.
- The partition's skew is 0.395 ns at slow (release 4.0: 0.199 ns), since no branch is delayed to match another; the registers near the clock pin arrive first.
- The memory test's gate groups stay spread by placement (400 to 540 um), since the plan hangs their gates a level higher; placement was not constrained for them.
- The macro leads are tuned on placement estimates, and routing moves them by up to 0.07 ns.
- The limitations of release 4.0 on the memory test's NEXT bits 31:30, the mutant survivors, the proofs' models and the typical-only SRAM power stay.

Release 4.0
-----------

Release 4.0 adds a memory test of the 24 table banks to release 3.0: one controller in each partition runs March C- over a solid and a checkerboard background on its three tables through the wrappers' functional ports, and the configuration registers start it and read its results.
The block's ports, pins, pin order and outline stay release 1.2's, every locked limit, target and power goal stays, and with no test started the function at every block port and register is release 3.0's, but for the ID and the new registers.
The partition gains 27 pins on its south edge.
The top's locked limits gain the goal ``bench_memtest_cycles``, at most 8,000 edges, which the testbench meets at 6,752 at the largest loop delay.
It draws 51.44 mW a partition (goal 52.3) and 212.83 mW for the block (goal 215.8), and sign-off ends in SIGNOFF PASS at ``ec_pair`` and ``greengage_ec``, in the recorded run and with ``--release``.

What changed since release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL freeze was lifted for this release at commit 1933c02, with the integration notes' open item (the tables could not be reached by a memory test) as the reason, and set again at commit 64b4790, the last change to the RTL.
- ``ec_table_test`` in each partition tests codes 0 to 319 of each table (the 64-word bank's words 57 to 63 included), all 32 bits of the echo banks and bits 29:0 of the NEXT banks, in 6,400 edges, and compares each read at the capture register ahead of the bypass. It keeps a sticky fail bit a bank and a first-fail record (code, bank, lowest failing bit, element, background) read at coefficient indices 120 and 121, and takes an injected error by bank, code and bit. At its start the partition's refresh restarts as after a partition reset and is held through the March, every read from the start edge on carries a clear ready bit, the refill pass writes every word again, and the top holds every partition's LMS until the loop delay and the drain after the refill (specification, section Memory test).
- ``ec_table_ram`` takes the test's address, data and enables through a select ahead of its bank decode, so each port keeps one driven enable a bank. The macros' BIST inputs stay tied.
- The top gains MEMTEST, MEMSTATUS, MEMFAIL, the start register a partition, the registers of the partitions' results, the LMS hold register beside CONTROL, and ID 0xEC10tt; the packet's write data carries bits 21:0 (interface description, sections Registers and Memory test registers). The configuration port's budgets are widened by the clk_mgmt reference register's 34 ps from the tree's means.
- The block view check passes every comparison on release 4.0's layouts, so it is no longer a listed miss of the landing checks.
- The controller's registers are behind three clock gates of their own, one over each group that placement keeps together, with the test enable, open from the start to done and in reset; the compares take the capture words only with a test read, so the idle test logic stays still in function: the controller draws 0.03 mW and the tables' selects about 0.25 mW of a partition under the workload, against a budget of 0.5 mW, and the top's test registers 0.36 mW. Under the memory test's run a partition draws 29.10 mW and the top's own cells 6.47 mW, with at most 0.083% of IR drop (``make power-memtest``).
- The testbench's twelve runs are eleven: release 3.0's five reset and bypass runs are the parts of ``reset_sweep`` and ``bypass_illegal``, each sequence and check unchanged (design review, section Testbench runs of release 4.0), and ``memtest_inject`` and ``memtest_modes`` test the memory test at the block's ports against the model, cycle by cycle, during and after a test.
- ``make unit-table-test`` runs the controller and the three wrappers on a faulty memory model of the project's own over 37 cases (stuck-at, transition, decoder, coupling from below and above, bridges, bank edges, NEXT bits 0, 29, 30 and 31, injection), each with exactly its bank's fail bit and record; its bad cases leave out an element, run every element up, test one background or drop a compare bit.
- ``make prove-memtest-idle`` proves the partition with the start held low equivalent to release 3.0's from reset, with the equivalence checker, and finds its two bad cases different. The refresh digit, write skip and table bank proofs run again with the test's start free or its select tied off, with a new bound of the test codes at 319, and ``make prove-reset-survivors`` proves the start register's mutant without reset.
- The partition's pins come from ``views/release_4.0/ec_pair.pins``, release 1.2's table with the 27 pins added, which ``make lef-compare`` writes again and holds the abstract to. The partition's clock tree root is an inv_8 and the top's leaf trees' roots are buf_16s (run record "Layout of the memory test").

Runs
~~~~

- The recorded run of commit 05cf0f2: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder, 5549 s. It ended in SIGNOFF PASS at ``ec_pair`` (31 checks passed) and at ``greengage_ec`` (32 passed), and every own check and bad case passed, the block view check included (168 of 168 comparisons). Commit 361e521 holds the figures and the files that it regenerated, their headers written again in that checkout by the generators of commit 0bd24ce, which name the files that differed from 05cf0f2; later commits hold documents.
- In the same checkout, ``signoff run ... --release``, which allows no open item, ended in SIGNOFF PASS at ``ec_pair`` (32 checks passed, record 20 of 20) and at ``greengage_ec`` (33 passed, record 20 of 20), the two side by side in 1249 s and 1207 s, DRC and LVS included.
- A first whole run of commit aea2d1a passed at the partition and failed the top's gate-level runs from one random start: partition A's March registers, behind a closed clock gate, never saw a clock edge in reset, since the simulation's reset was low from time zero. The controller's gates are now open in reset too (commit 64b4790). The same run's planted fault of the W1C flag no longer applied to the configuration registers and was moved to their new line.
- The landing checks (``.ci/run``) on clean clones with an empty HOME: 00fec19 passed in 1364 s and fee4e54 in 1657 s, 76 of 76 steps each, with the mutants and coverage of both levels.

Known limitations
~~~~~~~~~~~~~~~~~

- Bits 31:30 of the 16 NEXT banks are written 0 and not tested.
- Five of sign-off's drawn mutants survive within its bars, each proved equivalent or caught by an own test or proof (design review, section Mutant survivors of release 4.0). The partition's survivor 28 and the top's survivor 0 are proved for the functional modes only.
- The flat block's hold at fast is +0.011 ns at the ``dec_sample3`` outputs (release 3.0: +0.114 ns), since the partitions' registers arrive 0.14 ns after the top's at fast; sign-off's hold at the top is +0.110 ns.
- The idle equivalence proof resets both partitions through the synchronizer's scan bypass and does not pair registers one to one, the write skip proof's deep searches hold the start low, and the proofs model the banks by the kit's behavioural models and leave scan mode out.
- The partition's clock tree is 0.34 ns longer than release 3.0's, and the tree builder's result moves with small changes of the netlist (run record "Layout of the memory test"). The final placement's trial global route overflows in 46 gcell edges, which the route stage routes clean.
- The SRAM Liberty is typical-only, so the banks' power is an estimate at that corner.

Release 3.0
-----------

Release 3.0 is a derivative of release 2.1 with other table memories: each of a partition's three tables is a bank of 256 words and a bank of 64 words in place of its 512x32 macro, and each access enables only the bank that it addresses.
Its ports, pins and pin order, outline, function at every port and register (ID included), locked limits and power goals are release 2.1's, and the locked testbench and model are release 2.1's.
It meets release 2.0's power goals at 50.54 mW a partition (goal 52.3) and 208.67 mW for the block (goal 215.8), and sign-off ends in SIGNOFF PASS at ``ec_pair`` and ``greengage_ec``.

What changed since release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL freeze was lifted for this release at commit 66eb9fc, with release 2.0's missed power goals and their breakdown as the reason, and set again at commit 3ff709e, the last change to the RTL.
- ``ec_table_ram`` holds a RM_IHPSG13_2P_256x32_c2_bm_bist bank (codes 0 to 255) and a RM_IHPSG13_2P_64x32_c2 bank (codes 256 to 312). Code bit 8 selects the bank, ``B_REN`` and ``A_WEN`` are each bank's one driven enable, ``B_MEN`` and ``A_MEN`` are tied high, and the bank bit, registered with the read and without reset as the macros' read registers are, selects ``B_DOUT`` in front of the capture register. The bypass and the write skip are unchanged (specification, section Table RAM wrapper).
- ``make prove-table-banks`` proves by k-induction that the fold gives no code above 312 and that the banked wrapper returns release 2.1's read data at every capture, the one after a reset included; ``make prove-table-banks-bad`` refutes codes above 312, the bank on code bit 7, a reset bank bit, a wrong fold and illegal symbols. The equivalence checker proves the same wrappers equal from reset (``make prove-table-banks-checker``) and finds both bad wrappers different.
- ``make unit-table-banks`` checks at the wrapper's ports and the banks' enable pins that every read and every write that is not skipped enables exactly the right bank, and a skipped write none; its bad cases include both banks enabled and a skipped write that enables a bank. ``make unit-table-banks-survivors`` and ``unit-write-skip-survivors`` run the survivors of the wrapper and release 2.1's quiet count survivor through the unit tests.
- The write skip proof runs on the banked wrapper, with models of both banks, and gives every verdict of release 2.1.
- The floorplan has three stacks with pin channels (24 um north, 34 um south-west), a 12 um and a 33 um corridor, a 32 um east strip and a two-row lane under the south-west stack, all set by a trial global route (run record "Trial global route of the banked floorplan": overflow from 132 tracks to 0). Each 64-word bank's VDD strap lies on its ``VDDARRAY!`` band, found by query of the pin shapes. The floorplan check holds the six banks, the channels, corridors and lane, and a bad case of its own. The macro places are new; the outline and pins are release 1.2's (``make lef-compare``).
- The route stage repairs antennas again after detailed routing, rows are cut under every keep-out and within a side halo of the banks, and the top's registers are delayed towards the partitions only by cells that fit the gap (run record "Layout of the banked partition").

Runs
~~~~

- The recorded run of commit ed7f039: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder, 3918 s. It ended in SIGNOFF PASS at ``ec_pair`` (31 checks passed) and at ``greengage_ec`` (32 passed), and every own check and bad case passed but the block view check, a listed miss (below). Commit 9dcd1ca holds the figures and the files that it regenerated.
- In the same checkout, ``signoff run ... --release``, which allows no open item, ended in SIGNOFF PASS at ``ec_pair`` (32 checks passed, record 19 of 19) and at ``greengage_ec`` (33 passed, record 19 of 19), the two side by side, DRC and LVS included.
- The landing checks (``.ci/run``) passed on a clean clone of 43722f8 with an empty HOME in 1080 s: 71 of 72 steps passed and the block view check failed as listed, on its five lines alone.
- Later commits hold documents, run records, the tools' notes and the landing checks' listed miss (6b42870), and change no input of the layouts or of sign-off.

Known limitations
~~~~~~~~~~~~~~~~~

- The block's views ask ``cfg_in_valid`` for up to 0.040 ns more hold than the routed top gives, beyond the view check's 0.025 ns, because the router's timer, which writes them, takes a smaller delay through a state-dependent arc of one cell on that port's path than the sign-off timer does. The error is on the safe side for the chip, and the landing checks run the view check as a listed miss.
- Eight of sign-off's drawn mutants survive within its bars, each one of release 2.1's and each proved equivalent or failed by an own unit test (design review, section Mutant survivors of release 3.0). Survivor 23 is proved for the functional modes only.
- The table bank and write skip proofs model the banks by the kit's behavioural models and datasheets, and leave scan mode out.
- The banks' BIST ports are not connected.
- The SRAM Liberty is typical-only, so the banks' power is an estimate at that corner.
- Those of release 2.1 still hold, but for the power goals, which are met, and the survivors 25, 98 and 30, which now have unit-test runs of their own.

Release 2.1
-----------

Release 2.1 is release 2.0's design at its outline, macro places, pins and function: the RTL and both layouts are unchanged, so every figure that sign-off records equals release 2.0's.
It gives the testbench back to the project, with tests of every coefficient word and of the shortest partition resets, proves the refresh write skip, and delivers the block's timing views in every mode.
Release 2.0's power goals stay missed, so release 2.1 is not signed off; they stand in ``signoff/pending`` with the top's ``levels`` item that follows them, and release 1.2 (commit 7b02b0a) stays the signed-off release.

What changed since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The lock holds the locked limits alone, and the testbench and model are the project's again. Every check of release 1.2's testbench stays. The testbench may not reach inside the design and has twelve runs at most, so the new tests are parts of existing runs:

  - ``fullscale`` writes every echo, tail and NEXT word of every partition (284 words) through the configuration port at its most negative value and next to both rails, moves them at one update edge with zero and one-step moves, and compares every read with the model;
  - ``latency`` resets each partition in capture mode for two or three ``clk_scan`` edges with its taps 4-7 chains full, and checks ``dec_sample`` for 36 cycles after;
  - ``reset_traffic`` pulses each partition's reset for 40 ns in traffic, with the model compared in every cycle after the release.

- Sign-off's mutant checks reach their bars at both levels: 28 of 30 and 19 of 20 in control logic at ``ec_pair`` (release 2.0: 25), 26 of 30 and 18 of 20 at ``greengage_ec`` (24 and 13). Coverage is 100% of lines and branches at both. Each survivor is named with its test or proof in the design review, section Mutant survivors of release 2.1.
- ``make prove-write-skip`` proves, by k-induction on the whole partition with a free clock and a free partition reset, that a skipped refresh write always finds the word that the refresh writes already stored, for a free address of each table. Its covers reach a configuration write at quiet counts 319 and 320, an LMS load, a partition reset and a clock stop in the count, and it refutes a skip after 300 or 313 quiet edges and load flags that leave out the configuration writes. A skip after 314 edges is still proved, so the 320 of the RTL leave six edges of margin. The skip stays in the RTL.
- ``make unit-write-skip`` runs one partition with the kit's SRAM model and checks the skip at the table wrappers' ports as the specification gives it: no skipped write within 320 edges of a table coefficient change, skipping 321 to 324 edges after each configuration write, partition reset and clock stop, and none stopped by tail writes or reads, with the counts in its log. It fails on a skip after 300 edges, on an echo write that keeps the count and on a skip that never starts.
- ``make prove-reset-survivors`` proves that the partition's survivors 28 (``u_coeff_access.index_q`` without reset) and 23 (one word of ``u_table_read.next_chain_q`` without reset) change no output in the functional modes.
- The block's Liberty views cover ``func``, ``shift`` and ``capture`` at slow, typical and fast, each written in a session of its own, and their clock-to-output arcs carry the SDC's 5% derates, which the model writer puts into the constraint arcs only. ``make view-check-top`` holds each mode's views to the routed top at the three corners within 0.025 ns (at worst 0.0081 ns), the hand-off delivers them beside the SDCs by mode, and ``make handoff-check`` reads each view with its mode's SDC and holds the folder to its manifest. The integration notes, section Block views, say which view serves which chip mode.
- ``make load-rates`` counts table reads, refresh writes and skipped writes by address range (0 to 255, 256 to 312 and 64-code blocks) at the table wrappers' ports, under the workload and every test of the bench list (run record "Table accesses by address range").
- The survivor case 105 of ``make coef-survivors`` is written as sign-off changes it, the whole most-negative term stuck at 1, and the unit test of most negative words fails on it, so 12 of its 14 cases fail the unit tests and 2 are proved equal.
- ``make check`` runs the function checks and the proofs in the background beside the layouts, and measures coverage.

Runs
~~~~

- The recorded run of commit 7d79984: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder, 3916 s. It ended in SIGNOFF OPEN at ``ec_pair`` (30 checks passed; open: goals) and at ``greengage_ec`` (30 passed; open: levels and goals), each open item on its ``signoff/pending`` row, and every own check and bad case passed. The 17 figures that it wrote to ``runs/signoff.csv`` at each level equal release 2.0's, and the timing figures, paths and view check that it regenerated differ only in their commit line. Commit 093e8e9 holds them.
- In the same checkout, ``signoff run ... --release``, which allows no open item, ended in SIGNOFF FAIL at ``ec_pair`` (31 checks passed, record 19 of 19; failed: goals) and at ``greengage_ec`` (31 passed, record 19 of 19; failed: levels and goals), the two side by side. DRC, LVS and every other release bar passed at both.
- The landing checks (``.ci/run``) passed 64 of 64 steps on a clean clone of 093e8e9 with an empty HOME in 1194 s, beside the release runs, against 2196 s for release 2.0's 58 steps: the function checks (now with coverage) and the proofs run in the background beside the layouts.
- Later commits hold documents and run records only, and change no input of the layouts or of sign-off.

Known limitations
~~~~~~~~~~~~~~~~~

- Release 2.0's power goals are missed, at 56.58 mW a partition and 232.97 mW for the block (release 2.0, section Power).
- Nine of sign-off's drawn mutants survive within its bars. The write skip stuck at 0 (25 and 98) and the quiet count that never reaches 320 (30) follow from the write skip proof, with no miter of their own. Survivor 23 is proved for the functional modes only, and in scan mode a partition reset pulse that meets no clock edge shows it.
- The write skip proof takes the refresh's words as a function of its digits and the coefficients from the RTL's structure, and its deep covers and bad cases run with LMS off and a single reset, because the free model did not reach those depths; the induction covers every input at every count. Scan mode is not modelled.
- The block's views carry the derates, so chip integration sets the block instance's cell derates to 1.0. The partition's views are not derated, and the views' clock tree paths are nominal.
- The load rates come from the RTL, not the netlists.
- Those of release 2.0 still hold, but for the testbench's mutant scores and the write skip's proof, which are closed, and for the block's views of the functional mode only, closed here.

Release 2.0
-----------

Release 2.0 is a power recovery of both levels at release 1.2's function, outline, macro places and pins.
It keeps release 1.2's function at every port and register, ID 0xEC01tt and STATUS[14] included: the gated coefficient units are proved equal to release 1.2's at every register, a table write is skipped only where the word is already stored (argued in the specification, and counted under the workload with no wrong skip), and the locked testbench passes at both levels. Every locked limit and target of the specification holds.
Its goals of 52.3 mW a partition and 215.8 mW for the block, 10% under release 1.2, are missed: the partition measures 56.58 mW and the block 232.97 mW (release 1.2: 58.31 and 239.85 mW).
Release 2.0 is therefore not signed off on the power goals; both stand in ``signoff/pending`` with their figure and cause, and release 1.2 (commit 7b02b0a) stays the signed-off release.

What changed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL holds release 1.2's metal-only change (commit ba94689), and ``make`` builds the top from it; the ECO stage and its configuration are gone, and release 1.2 builds from its own commit.
- The RTL freeze of release 1.0 was lifted for this release at commit ba94689, which took release 1.2's change into the sources, for the power recovery that release 1.2's breakdown (commit ae064e6) then justified, and set again at commit 3c331d0, the last change to the RTL.
- Every coefficient word (71 a partition) has a clock gate of its own behind ``ec_clock_gate``, with ``scan_en`` as its test enable. It opens at exactly the edges at which release 1.2's word loaded: its write strobe, E2 valid with its LMS enable and a nonzero step, or E2 valid with its LMS enable and the word at its most negative value. The hold multiplexers are gone, and the LMS adders of idle words see still inputs (specification, section Coefficient clock gates).
- The table macros skip a refresh write once no table coefficient has loaded for 320 edges, when every word of a pass equals the one already stored.
- Synthesis maps on the cells' Liberty that the layout and sign-off read, which closes release 1.1's open item.
- The partition is placed at a target density of 0.70, and its clock tree aims its register clock pins at 0.20 ns at slow.
- The top balances its registers against the partitions by the smaller gap of the two corners, so that a delay cell never overshoots one corner.
- The top's spare groups are placed by the density of its logic, one of them beside the configuration registers.
- New checks, each with its bad cases: the proof that the gated coefficient units equal release 1.2's (``make prove-coef-gating``), the unit tests of most negative words and of the saturation rails (``make unit-coef-min``, ``make unit-coef-rails``), the check of the mutation test's survivors in the coefficient units (``make coef-survivors``), the LEF compare against release 1.2 (``make lef-compare``), the clock arrival against release 1.2 (``make clock-arrival``), the power breakdown (``make power-breakdown``) and the load rates (``make load-rates``).

Power
~~~~~

=================  =============  =============  ==============
level              release 1.2    release 2.0    change
=================  =============  =============  ==============
``ec_pair``        58.31 mW       56.58 mW       -1.73 mW, -3.0%
top's own cells    6.60 mW        6.67 mW        +0.07 mW
``greengage_ec``   239.85 mW      232.97 mW      -6.88 mW, -2.9%
=================  =============  =============  ==============

The table macros are 28.80 mW of the partition, by the kit's SRAM Liberty at 42.3 pJ a write and 36.0 pJ a read at every edge, and the function needs both.
The run record "Power recovery of release 2.0" gives the figures by class and unit, each kept change with its saving and each change that was tried and dropped.

Clocks
~~~~~~

The block's mean clock arrival at its port registers is 2.321 ns at slow and 0.964 ns at fast, against release 1.2's 2.321 and 0.966 ns, so chip integration's balance holds.
The partition's clock-pin slew is 102.8 ps at typical (limit 150) and its skew 0.096 ns; the block's skew is 0.420 ns at slow over 10,002 registers (limit 0.8).

Runs
~~~~

- The figures come from the recorded run of commit a420f5b: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder, 3795 s. It ended in SIGNOFF OPEN at ``ec_pair`` (29 checks passed; open: mutants and goals) and at ``greengage_ec`` (29 passed; open: mutants, levels and goals), each open item on its ``signoff/pending`` row, and every own check and bad case passed. Commit be78980 holds its record and the files that it regenerated.
- In the same checkout, ``signoff run ... --release``, which allows no open item, ended in SIGNOFF FAIL at ``ec_pair`` (30 checks passed, record 19 of 19; failed: mutants and goals, 613 s) and at ``greengage_ec`` (30 passed, record 19 of 19; failed: mutants, levels and goals, 706 s), the two side by side. DRC, LVS and every other release bar passed at both.
- The landing checks (``.ci/run``) passed 59 of 59 steps on a clean clone of e7892eb with an empty HOME in 2428 s, beside the recorded run, and 58 of 58 steps on a clean clone of ab70569 (the coefficient proof, its bad case and the survivor cases in one step), alone, in 2196 s. They take longer than release 1.2's 1521 s: the coefficient proof's bad case alone takes about seven minutes, and the survivor cases five, side by side with it.
- From a clean checkout of ab70569, which adds the record and the documents, with an empty build folder, ``make signoff`` took 3764 s. It ended in SIGNOFF OPEN at ``ec_pair`` (30 checks passed, record 19 of 19; open: mutants and goals) and at ``greengage_ec`` (30 passed, record 19 of 19; open: mutants, levels and goals), and every own check and bad case passed. The regenerated files differed from the recorded run's only in their commit line, and the pictures not at all.
- Later commits hold documents and run records only, and change no input of the layouts or of sign-off.
- The power attempts, each measured by sign-off's power check alone on a working tree's build, are in the run record "Power recovery of release 2.0", and the first whole sign-off of release 2.0 (commit 42956ea) is row 13 of the runs table: it found the clock arrival 0.134 ns late at slow, which commit daa073d mended.

Known limitations
~~~~~~~~~~~~~~~~~

- The power goals are missed (above).
- The locked testbench catches 25 of 30 drawn mutants at the partition and 24 of 30 at the top (85% asked), and 13 of 20 of the top's control mutants (70% asked). It cannot change in this release. Each survivor in the coefficient units fails the project's unit tests or is proved equal to release 1.2's units (``make coef-survivors``); the others are listed with their reasons in ``signoff/pending``.
- Those of release 1.2 still hold, but for synthesis on the later Liberty revision, which is closed.

Release 1.2
-----------

Release 1.2 is release 1.1 with a metal-only ECO at the top.
``ec_pair`` is the same layout, GDS and set of views as in release 1.1.
The top is release 1.1's routed database with nine spare gates joined by new wires on Metal2 to Metal5, so no cell was added, removed, moved or resized, and TopMetal1 and TopMetal2 are unchanged.

What changed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ID reads 0xEC01tt: bits [15:8] hold the metal revision, 0x01.
- STATUS[14] is a sticky flag, refused seen. It is set at the clk_sym edge that loads REFUSED into the held response, for either cause, and cleared by a STATUS write with data bit 14 high. A set wins over a clear at the same edge. Only rst_sym_n clears it; rst_mgmt_n and a partition reset leave it.
- A coefficient access replayed after rst_sym_n alone has two correct outcomes, in both releases: REFUSED (the flag set) or performed once and answered OK (the flag clear). The top and partition synchronizers release on the same edge with no cycle of margin at the replayed start. Release 1.1's interface notes and testbench are corrected to say and accept so.
- The change is built as an ECO. ``make`` still builds release 1.1's routed top from the unchanged RTL and scripts. The RTL, model, testbench and document changes are patches in ``eco/``, which ``make eco-src`` applies to a copy, and ``make eco-route`` and ``make eco-final`` run the scripted ECO stage and the release's final steps on it (``runs/eco_metal_revision.rst``).
- The ECO has its own sign-off configuration, ``signoff/greengage_ec_eco.toml``, with the top's locked limits, a frozen table against release 1.1's routed top and goals of no cell added, removed or moved.
- The hand-off delivers the ECO top with the unchanged partition.

Runs
~~~~

- The figures in the README come from the recorded run of commit 3c90979 (``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, 4093 s): SIGNOFF PASS at ``ec_pair`` (31 checks), at ``greengage_ec`` (32 checks) and at ``greengage_ec_eco`` (33 checks, frozen, levels, goals and the planted fault included), and every own check passed.
- The landing checks (``.ci/run``) passed 51 of 51 steps on a clean clone of 3c90979 with an empty HOME, in 1682 s, while the recorded run was going on beside them, and 52 of 52 steps on a clean clone of ee2a3a1 (which adds the new-path report) in 1521 s.
- From a clean checkout of 7b02b0a, which adds the record, with an empty build folder, ``make signoff`` took 4161 s. It ended in SIGNOFF PASS at ``ec_pair`` (32 checks), at ``greengage_ec`` (33 checks) and at ``greengage_ec_eco`` (34 checks), each with record 19 of 19, and every own check and bad case passed. The regenerated files differed from the recorded run's only in their commit line.
- In the same checkout, ``signoff run ... --release`` passed at ``ec_pair`` (32 checks, 792 s) and at ``greengage_ec`` (33 checks, 884 s), the two side by side, and then at ``greengage_ec_eco`` (34 checks, 651 s).
- Later commits hold documents, run records and the tools' notes only, and change no input of the layouts or of sign-off.
- Release 1.2 was built as an ECO, and it builds from its own commit (README, section Building older releases). Commit ba94689 took its change into the sources, and the top after it is built from the RTL with no ECO stage.
- Releases 1.0 (commit 637b4dd) and 1.1 (commit dc9ca7d) are unchanged. Release 1.1's routed top is built again by every run above, as the ECO's start, and its sign-off passed with it; release 1.0 was not built again.

Known limitations
~~~~~~~~~~~~~~~~~

- Those of release 1.1 still hold.
- The replay test makes the second outcome of a replayed coefficient access by forcing the partition's reset pin high one clk_sym edge early. Sign-off's testbench may not reach inside the design, and in zero-delay simulation the two synchronizers release on the same edge, so it only ever sees REFUSED.
- The flag's set and clear never meet at one edge, since one transfer at a time keeps a coefficient access and a register write apart, so the priority of set over clear is not exercised.
- None of sign-off's drawn mutants fell on the flag's logic. Hand-made faults of the flag were run through the testbench instead (runs/replay_after_reset.rst), and one is planted as a sign-off fault.

Release 1.1
-----------

Release 1.1 is the block as chip integration takes it.
The RTL and the outlines are those of release 1.0, and the block is signed off again at both levels with a third, timed mode.
The README of commit 4bfa5d3 holds release 1.1's table of targets against measured results.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Block views of ``greengage_ec``: an abstract LEF, Liberty at slow, typical and fast, and the typical SPEF. The LEF and Liberty are committed under ``views/greengage_ec/``, and ``make view-check-top`` holds the Liberty to the routed top within 0.025 ns per port group at slow and fast.
- Constraints that stand alone. The SDCs source the project's own port budget procedure from their own folder, the hand-off carries it beside them, and ``make handoff-check`` reads every delivered SDC in a plain timing session with only the hand-off folder and the kit.
- A ``capture`` mode (``scan_mode`` high, ``scan_en`` low, clk_scan at 20 ns) at both levels, in the constraints, the flow's timing and hold repair, and sign-off. The configuration crossing's paths are timed as paths of one clock there.
- Resets in scan. The tester changes every reset port within 5 ns after a rising clk_scan edge (specification, section Resets in scan), and the shift and capture SDCs time recovery and removal from that window on every reset pin.
- Scripted reset trees. Each synchronized reset is a balanced buffer tree, built after placement and kept from later repair: 7 levels for the partition's 2,381 reset pins, 5 for the top's clk_sym reset, 2 for its clk_mgmt reset. The partition's worst recovery at slow went from +1.95 to +5.35 ns, and its removal at fast from +0.35 to +0.67 ns.
- Spare cells at both levels, about 1% of the cells (352 gates in the partition, 44 at the top), with tied inputs and open outputs, checked after routing by ``make spares``.
- Timing correlation. The flow, the project's timing sessions and sign-off now read the same cells' Liberty and the same extraction of both levels, and agree within a few picoseconds. The partition's setup repair margin fell from 0.35 to 0.05 ns.
- The partition's port nets and port buffers are kept from timing repair, which had turned a port buffer into a delay cell in the build of a planted fault.
- The latency run's scan section catches a held clk_mgmt clock mux, and the stop, restart and reset report's thresholds are run against faulty copies of the bench logs.
- One small picture opens the README, and the larger ones are in ``doc/layout.rst``.

Runs
~~~~

- The layouts and the figures of release 1.1 come from the recorded run of commit 1cc4179 (``make signoff SIGNOFF_ARGS=--record``, 42 minutes): SIGNOFF PASS at ``ec_pair`` (31 checks) and then at ``greengage_ec`` (32 checks, levels and both die-area goals included), and every own check passed.
- From a clean checkout of dc9ca7d, which adds the record to those layouts, with an empty build folder, ``make signoff`` took 2438 s (40.6 minutes on 15 cores, sign-off with 10 jobs). It ended in SIGNOFF PASS at ``ec_pair`` (32 checks, record 19 of 19) and then at ``greengage_ec`` (33 checks, levels, both die-area goals and record 19 of 19), and every own check passed. Every sign-off figure equalled the recorded run's but the share of mutants caught at the partition (30 of 30 against 29 of 30), and the regenerated files differed only in their commit line.
- In the same checkout, ``signoff run signoff/ec_pair.toml --release`` passed 32 checks in 637 s and ``signoff run signoff/greengage_ec.toml --release`` passed 33 checks in 717 s, the two side by side.
- The landing checks (``.ci/run``, which runs ``make check``) passed 39 of 39 steps on a clean clone of ec0f733 with an empty HOME, in 1661 s.
- Later commits hold documents and run records only, and change no input of the layouts or of sign-off.
- Release 1.0 is unchanged at commit 637b4dd, whose README gives its own clean-checkout runs. It was not built again for this release.

Known limitations
~~~~~~~~~~~~~~~~~

- The SPEF corners are scaled from one nominal extraction (capacitance 1.12 and 0.88), as the kit's extraction rules are nominal only.
- The block's views carry the functional mode only, and their clock-to-output arcs leave out the SDC's 5% derates (``doc/integration.rst``).
- The partition reset crossing at the top and the scan-mode reset entries are listed as scheme other and are not verified by the crossing check.
- Synthesis maps on the kit's later revision of the cells' Liberty, which is 3 to 5% slower than the copy that the layout and sign-off read.

Release 1.0
-----------

Release 1.0 is the first hand-off of the echo and NEXT canceller as a hard block.
It holds the routed block ``greengage_ec`` with its four copies of the partition ``ec_pair``, the constraints of the ``func`` and ``shift`` modes, the partition's LEF and Liberty views, and the results of the testbench and of timing for the stop, restart and reset behaviour.
The README of commit 637b4dd names the release commit and the runs that its figures come from.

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

The README of that commit lists every open item with its reason.
