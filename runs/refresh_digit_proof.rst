Refresh digit 3 and its two surviving mutants
=============================================

The refresh unit keeps the base-5 digits of its address in registers beside the address (greengage-ec specification, Table words and Refresh).
The address runs 0 to 312 and wraps, and 312 is 2222 in base 5, so digit 3 never goes above 2.
The sign-off command's mutation test at the top level left two survivors that only matter if digit 3 reaches 4.
Its own proof of each stayed undecided within its time limit, which leaves a mutant a survivor (the sign-off command's help on function, section mutants).
We proved the digit bound and the equivalence of both mutants on the refresh unit alone.

Mutants
-------

The sign-off report of the top's mutants run names them as follows::

   survivor 4 (all): rtl/ec_table_refresh.sv:36: bit 1 of a constant inverted in '(digit_q[k] == 3'd4) ? 3'd0 : digit_q[k] + 3'd1', in the logic of u_pair3.u_table_refresh.digit_next (Yosys's $mux, pin B, bit 1 of 3)
   survivor 100 (control): rtl/ec_table_refresh.sv:42: u_pair0.u_table_refresh.digit_q[11] stuck at 0 (Yosys's $aldff, pin Q, bit 2 of 3)

The mux of mutant 4 drives the upper three bits of ``digit_next`` in the mutated netlist, so it belongs to digit 3.
``proofs/refresh_digit/mutate.py`` writes each change as a copy of the RTL, and the proofs read those copies.

===============  ========  ==========================================================
copy             mutant    change
===============  ========  ==========================================================
constant_digit3  4         digit 3 is followed by 2 instead of 0 when it wraps from 4
stuck_digit3     100       every reader of ``digit_q[11]`` (bit 2 of digit 3) sees 0
===============  ========  ==========================================================

The first changes only a value that is loaded when digit 3 is 4 and the lower digits carry.
The second changes only states in which digit 3 is 4 or more.

Property
--------

The claim is ``digit_q[3] <= 2`` in every state reached from reset, for any inputs and with ``reset_n`` free after the first cycle.
On its own the claim is not inductive, because digits 2444 (address 374) satisfy it and step to 3000.
We therefore prove it together with four more bounds, which make the set inductive in one step:

====================  =========================================================
assertion             statement
====================  =========================================================
digit_3_below_3       ``digit_q[3] <= 2``
address_in_table      ``addr_q <= LAST_ADDR`` (312)
digits_track_address  the digits read in base 5 equal ``addr_q``
digit_k_in_range      ``digit_q[k] <= 4`` for each k
====================  =========================================================

The bounds are bound into ``ec_table_refresh`` and take ``LAST_ADDR`` from the module, so a changed copy is held to its own last address.

Method
------

The invariant run proves the bounds by k-induction in SymbiYosys (smtbmc with Yices), with ``reset_n`` low in the first cycle.
The base case runs to 400 cycles so that a raised last address is caught (the bad case below fails at cycle 376).

Each equivalence run builds a miter of the RTL and one copy, with every output of the two compared in every cycle.
Yosys writes it as AIGER, with the bounds on the RTL's digits as constraints, which the invariant run justifies.
ABC's signal correspondence under those constraints (``scorr -c``) pairs the flops of the two copies and merges their datapaths, and PDR takes what is left.

We tried the equivalence checker first, in reset mode, with the RTL as the golden and the synthesized copy as the candidate.
It gave no answer for either survivor after its 300 s budget, with one open goal in the data of digit 3 that fails only in unreachable states (Checker runs on the refresh digit survivors, Log excerpts).
Two open-tool set-ups also failed before this one.
k-induction in SymbiYosys on the miter had reached cycle 12 of its base case after 15 minutes, and PDR alone had no result after 10 minutes.
Both have to show two copies of the saturating word adders equal without merging them.

Results
-------

We ran ``make -f Makefile -f flow/proofs.mk prove-refresh-digit`` and ``prove-refresh-digit-bad`` on the RTL of commit e9ac656, whose ``rtl/ec_table_refresh.sv`` and ``rtl/ec_pkg.sv`` are unchanged since the freeze at 371bc84 and match the sign-off run's inputs by sha256.
Each tool call has a 900 s time-out, and no run had more than two solver processes at once.

===================  ===============  ========  ==========================================  ======
case                 copy             expected  result                                      time
===================  ===============  ========  ==========================================  ======
invariant            RTL              proved    proved by k-induction                       58 s
constant_digit3      constant_digit3  proved    every output equal                          10 s
stuck_digit3         stuck_digit3     proved    every output equal                          8 s
bad_last_437         last_437         refuted   ``digit_3_below_3`` fails at cycle 376      63 s
bad_constant_digit2  constant_digit2  refuted   ``write_next_low`` differs at cycle 127     199 s
bad_stuck_digit2     stuck_digit2     refuted   ``write_next_low`` differs at cycle 102     165 s
===================  ===============  ========  ==========================================  ======

``prove-refresh-digit`` took 76 s and ``prove-refresh-digit-bad`` 427 s of wall time.
Key lines of the two targets::

   invariant: summary: successful proof by k-induction.
   constant_digit3: Warning: Performing scorr with 8 constraints.
   constant_digit3: UNSATISFIABLE  Time =     0.00 sec
   constant_digit3: Status = 1  Frames = -1   Cex is not defined.
   stuck_digit3: Status = 1  Frames = -1   Cex is not defined.
   3 passed, 0 failed

   bad_last_437: summary:   failed assertion refresh_digit_top.\refresh.digit_props.digit_3_below_3 at digit_props.sv:18.5-18.50 step 376
   bad_constant_digit2: Output 1 of miter "miter" was asserted in frame 127.
   bad_constant_digit2: output 1 is write_next_low_equal
   bad_stuck_digit2: Output 1 of miter "miter" was asserted in frame 102.
   3 passed, 0 failed

After signal correspondence no flop is left in either good miter, and the remaining outputs are constant.
The bad cases show that the proofs can fail.
``last_437`` raises the last address to 437 (3222 in base 5), so digit 3 reaches 3 at address 375.
``constant_digit2`` and ``stuck_digit2`` make the same two changes on digit 2, which reaches 4 first at address 100 and wraps from 4 at address 124.
They also show that the constraints admit runs of more than a hundred cycles, so the good proofs are not empty.
A missing tool ends every case as a failure in both targets (tried with ``SBY=false YOSYS=false``).

=====================  ====================================  ====================
mutant                 sign-off command                      this run
=====================  ====================================  ====================
4 (constant_digit3)    survivor, proof undecided             equivalent
100 (stuck_digit3)     survivor, proof undecided             equivalent
=====================  ====================================  ====================

What it does not show
---------------------

- The sign-off command still counts both as survivors, since it reads none of this. Its mutants check passes at the top all the same (29 of 30 and 19 of 20 caught).
- The copies are written at the source. That they match the mutants in the sign-off command's mutated netlist was checked by reading that netlist, not by a proof.
- The asynchronous reset is modelled as acting at once and being released at a clock edge. A release between edges is not covered, but both copies share the reset.
- The equivalence runs rest on the invariant run through their constraints, and neither tool gives a certificate.
- The proof covers the unit alone. Each instance at the top drives the unit's inputs alike in both versions, so the result carries over, but that step is not machine-checked.
- The equivalence checker did not prove either mutant, so the result comes from the open tools alone.

Release 4.0: the memory test's hold
-----------------------------------

Release 4.0 gives the refresh unit a ``hold`` input from the memory test (``restart || march``), which clears the address, the digits, the quiet count, the first-pass flag and ``write_valid`` at every edge at which it is high.
The digit bound has to hold with a test starting at any edge, so both harnesses now take ``hold`` as a free input, and ``coef_load`` too, which they had left open.
A free hold covers every start and every March length of the controller, since the unit sees the test through this input alone.
The miter also compares ``write_skip``, which it had left open, so that every output of the unit is compared.

None of the earlier bad cases touches the hold, so one is added.
``hold_keeps_digits`` clears the address under the hold and leaves the digits running.
The induction would stop it at ``digits_track_address`` in a few cycles, so the new ``refute`` task of ``invariant.sby`` removes every assertion but ``digit_3_below_3`` and searches 400 cycles with ABC's ``bmc3``.
In a trial with smtbmc and Yices in its place, the search had reached cycle 313 after 15 minutes.

We ran ``make -j3 prove-refresh-digit`` and ``make -j3 prove-refresh-digit-bad`` at commit 9bc9542, one after the other on a shared machine.

=======================  =================  ========  ==========================================  ======
case                     copy               expected  result                                      time
=======================  =================  ========  ==========================================  ======
invariant                RTL                proved    proved by k-induction                       31 s
constant_digit3          constant_digit3    proved    every output equal                          5 s
stuck_digit3             stuck_digit3       proved    every output equal                          5 s
bad_last_437             last_437           refuted   ``digit_3_below_3`` fails at cycle 376      34 s
bad_constant_digit2      constant_digit2    refuted   ``write_next_low`` differs at cycle 127     164 s
bad_stuck_digit2         stuck_digit2       refuted   ``write_next_low`` differs at cycle 102     44 s
bad_hold_keeps_digits    hold_keeps_digits  refuted   ``digit_3_below_3`` fails at cycle 377      19 s
=======================  =================  ========  ==========================================  ======

``prove-refresh-digit`` took 32 s and ``prove-refresh-digit-bad`` 164 s of wall time.
Every case of release 3.0 gives the verdict and the cycle that it gave at commit e9ac656.
In ``bad_hold_keeps_digits`` the hold comes at address 168, the address starts again from 0 while the digits run on from 168, and digit 3 reaches 3 when they stand at 375.

The controller itself is not in these harnesses. The write skip proof runs the whole partition with the test's start free (Refresh write skip proof, Model).
