Replay after rst_sym_n and the refused-seen flag
================================================

Cause
-----

Release 1.1's interface description said that a coefficient access held across ``rst_sym_n`` alone is answered REFUSED, because the partitions leave reset two clk_sym edges after the top.
That holds with no margin.
The top's synchronizer releases at the second edge after the release edge, the request synchronizer takes two more, and the replayed access starts in the cycle after the fourth.
The partition's synchronizer with its two retiming flops raises ``pair_alive`` at the fifth edge of its own clock.
If it resolves the release one edge ahead of the top's (its own clock branch, up to 0.8 ns of skew, the AND gate on its reset), ``pair_alive`` is already high when the access starts, and the access is performed and answered OK.
In zero-delay simulation both synchronizers always release at one edge, so the testbench only ever saw REFUSED.

Fix
---

The interface row and the specification's section Configuration crossing now allow both outcomes: REFUSED and not performed, or performed once and answered OK.
The ``reset_sym`` run tells a request taken before the fall of ``rst_sym_n`` (a replay) from one taken after it.
A replay may answer either way, a write answered OK must have landed and one answered REFUSED must have left the 0 of the reset, and a read returns that 0.
A request taken after the reset must be answered OK, and each case gets exactly one response.

No port-level stimulus gives the OK outcome in zero-delay simulation, because the partition's raw reset is ``rst_sym_n`` AND ``rst_pair_n[p]`` and its clock is a gated copy of the top's.
Scan mode bypasses every synchronizer and would give OK, but it replaces both clocks with clk_scan and is not the functional case.
The replay test (``tests/replay/replay_tb.sv``) therefore instantiates the block on its own.
It takes a coefficient request to partition C, pulls ``rst_sym_n`` 1 ns after the edge that takes the last byte, before the clk_sym side can see req, and releases it 2 ns after a clk_sym edge.
In the early cases ``u_pair2.rst_n`` is forced high one clk_sym period before the release.
The test counts the partition's ``coef_req`` cycles, so that performed once means exactly one request.

Results
-------

Release 1.1's design with the corrected testbench, on commit f034d64.

=========================================================  ==================================================
run                                                        result
=========================================================  ==================================================
``reset_sym``, before the change                           7 + 8 OK after the reset, 22 + 20 REFUSED
``reset_sym``, after the change                            42 replays, all REFUSED, 15 requests taken after
                                                           the reset, all OK; the table is unchanged
``make replay-rtl``                                        normal release REFUSED with no partition request,
                                                           early release OK with one, write and read
``make replay-top`` (routed top, partitions as RTL)        the same four cases pass
``make replay-bad``                                        OK expected without the early release, and REFUSED
                                                           expected with it: both rejected
=========================================================  ==================================================

The ECO's patched copy (``make eco-src``), with the patched model, testbench and replay test.

=========================================================  ==================================================
run                                                        result
=========================================================  ==================================================
``make replay-eco-rtl``                                    four cases pass, STATUS[14] 1 after REFUSED and 0
                                                           after OK, cleared by a write of 1
``make replay-eco-bad``                                    both bad runs rejected
``make replay-eco-top`` on release 1.1's routed top        the two REFUSED cases fail on STATUS[14], as they
                                                           must on a netlist without the flag
=========================================================  ==================================================

Sign-off's function checks, with four jobs:

====================  ======================  ==============================
check                 release 1.1 (top)       ECO (patched copy)
====================  ======================  ==============================
bench, twelve runs    pass, 3.6 s simulated   pass, 3.1 s simulated
mutants, all          29 of 30                29 of 30
mutants, control      19 of 20                19 of 20
coverage, lines       620 of 620              627 of 627
coverage, branches    219 of 219              223 of 223
faults                not run                 1 of 1, caught by ``hazards``
whole run             501 s                   530 s
====================  ======================  ==============================

The survivors are the refresh unit's two, proved equivalent in the refresh digit proof.
Seven hand-made faults of the flag were run through the twelve testbench runs on the simulator.

==============================================  ============================================
fault                                           caught by
==============================================  ============================================
no set by a REFUSED answer at the start         reset_mgmt, reset_sym, hazards
no set by a REFUSED answer at the end           hazards
cleared by any STATUS write                     hazards
set whenever the held status reads REFUSED      reset_sym
never reset                                     lpi, reset_sym, reset_both, reset_traffic,
                                                quiet_reset, hazards, illegal
stuck at 0                                      reset_mgmt, reset_sym, hazards
clear wins over set                             none, the two terms never meet
==============================================  ============================================

The set by the held status was at first missed, because every REFUSED answer in the runs was followed by a STATUS read that loaded OK before the next reset.
``reset_sym`` now ends with a REFUSED answer, ``rst_sym_n`` straight after it and a STATUS read that must show 0.
The set and clear terms are exclusive by construction (a clear needs a register write to start, a set a coefficient access), so the priority is unreachable and a mutant of it is equivalent.

Open
----

- The ECO's replay has not run on its routed netlist, which does not exist yet. ``make replay-eco-top REPLAY_NETLIST=build/greengage_ec_eco/final.v`` runs it once it does.
- The early release is forced on the partition's pin. The delay and skew that would make it happen on silicon are not simulated.
- No draw of the sign-off mutants fell on the flag's logic, so the table above stands in for them.
