Scan clocking in the latency run
================================

The latency run of the testbench ends with a scan-clocking section (task ``scan_clocking``).
It raises ``scan_mode`` for 240 clk_scan cycles while clk_sym keeps running at 8 ns.
Every estimate is held at 0, so from cycle 12 on each ``dec_sample`` must equal four times the sample sent 3 + s clk_scan cycles earlier, which gives 912 compared samples.
In the first whole sign-off of both levels (commit 371bc84) the section passed on the RTL and failed gatesim on the routed netlists of both levels.

Failure on the netlists
-----------------------

The partition's gatesim report gave this line:

::

    ec_pair gatesim final/test=latency: scan cycle 12: dec_sample0 is -944, expected -816

At the top the same compare read 0 on ``dec_sample0`` against the expected -816.

The section drove ``scan_mode = 1`` and ``scan_en = 1`` and took its expectation from the RTL.
In the RTL, ``scan_en`` reaches only the test enable of the clock gates, where it holds them open, and every register still loads its functional D.
In the routed netlists the flops are scan flops (sg13g2_sdfrbpq_1) whose scan enable is ``scan_en``.
With ``scan_en`` high each one loads its chain predecessor, so the datapath shifts instead of computing.
The netlists were right and the expectation held for the RTL alone.

Change
------

The section now captures with ``scan_mode = 1`` and ``scan_en = 0``.
Under these inputs the RTL and every netlist behave alike:

- the clock muxes (``ec_clock_mux``) select clk_scan,
- the clock gates pass it on their functional enables, because the LPI controller is in RUN,
- every synchronized reset is bypassed by its raw port,
- every flop loads its functional D.

The bench change is one line (``scan_en = 1'b0`` in place of ``1'b1``) and a comment.
Nothing else in the section changed.

What the section checks
-----------------------

- Every register between ``afe_sample`` and ``dec_sample``, in the top's datapath and in the partitions, is clocked by clk_scan through ``u_clock_mux_sym`` and the gates. A register left on clk_sym runs 2.5 times as fast and is seen at the first compared cycle.
- ``dec_sample_valid`` stays high on clk_scan.
- The partition reset bypass works. ``rst_pair_n[1]`` is pulsed low for 4 ns between two clk_scan edges at cycle 100, with errors valid from then on. A line position of partition B that kept its symbol across the pulse would let adaptation move its tail coefficients, and the estimates would leave 0.
- After a full reset the block runs 400 cycles of random traffic against the reference model, with more than 300 predicted samples.

Shift is never exercised here, since ``scan_en`` stays low.
The scan flops' scan enable and scan input, the gates' scan-enable pin (SCE), the lockup latches and the order and length of the chains are left to the scan-shift simulation (``make scan-shift-pair``, ``make scan-shift-top``), which shifts every chain of the routed netlists with ``scan_en`` high.
The section makes no configuration access under ``scan_mode`` and observes no clk_mgmt register, so a fault in ``u_clock_mux_mgmt`` passes it (see below).

Bad case
--------

``make scan-clock-bad`` writes a copy of the top's RTL into ``build/checks/scan_clock_bad/rtl`` with ``u_clock_mux_sym`` given ``.scan_mode (1'b0)``, and runs the latency run on it.
It passes only if the run reaches its latency figures and ends in BENCH FAIL with a scan-cycle mismatch as its first failed check.
``make scan-clock-rtl`` runs the same on the unchanged RTL and passes only on BENCH PASS with no failed check and a nonzero count of compared samples.
A compile error, a crash or a run stopped after 300 s fails both targets.

Lines from the bad case:

::

    bad   .../checks/scan_clock_bad/rtl/greengage_ec.sv: u_clock_mux_sym has .scan_mode (1'b0)
    FIGURE tap0_latency_cycles 8
    FIGURE sample_latency_cycles 4
    CHECK FAILED cycle 3153 time 25220000: scan cycle 12: dec_sample0 is -520, expected -816
    CHECK FAILED cycle 3153 time 25220000: scan cycle 12: dec_sample1 is -116, expected -412
    BENCH FAIL cycle 3158 time 25260000: 10 failed checks
    pass  latency (0 s, exit 0, ...): the held mux was rejected, first at scan cycle 12, dec_sample0 -520 against -816

Results
-------

The figures come from the working tree at commit 8f9642c with the uncommitted bench change (tb/tb.sv, sha256 f13b1697).
The RTL and the reference model are as committed.
The targets ran as ``make -f Makefile -f flow/scan_clock.mk scan-clock-rtl THREADS=2`` and the same for ``scan-clock-bad``, because the Makefile does not include flow/scan_clock.mk yet.
The bench at 8f9642c was taken from ``git show HEAD:tb/tb.sv``.

Latency run in the simulator (``SIM`` of the tools' make include, ``THREADS=2``):

==========================  ====================  =====================================================  ==================
design                      bench                 result                                                 time
==========================  ====================  =====================================================  ==================
RTL                         8f9642c, scan_en 1    BENCH PASS, 912 samples followed clk_scan              not timed
RTL                         working tree          BENCH PASS, 912 samples followed clk_scan              0.9 s
RTL top, routed ec_pair     8f9642c, scan_en 1    scan cycle 12: dec_sample3 is 364, expected 396        not timed
RTL top, routed ec_pair     working tree          BENCH PASS, 912 samples followed clk_scan              5.5 s
routed top and ec_pair      8f9642c, scan_en 1    scan cycle 12: dec_sample0 is 2, expected -816         not timed
routed top and ec_pair      working tree          BENCH PASS, 912 samples followed clk_scan              17.9 s
RTL, clk_sym mux held       working tree          scan cycle 12: dec_sample0 is -520, expected -816      0.8 s
==========================  ====================  =====================================================  ==================

The netlist runs were made by hand under ``timeout 1500`` in ``build/checks/scan_clock/final`` and ``build/checks/scan_clock/old``, with the same cell, clock gate and SRAM models as the targets and ``rtl/ec_pkg.sv`` ahead of the netlists.
The netlists were copies of ``build/ec_pair/final.v`` (sha256 45884b2e) and ``build/greengage_ec/final.v`` (sha256 d6b3af8e) as they stood, built from the working tree and not rebuilt for this record.
These runs start from unknown values in four states, where sign-off's gatesim starts from random and all-ones values, so the failing values differ from the sign-off lines above.

``signoff run signoff/greengage_ec.toml --only bench -j 2 --out build/signoff/scan_clock-bench`` passed 17 of 17 items in 59 s with the changed bench, the latency run among them.

Each target was also seen to fail on a wrong input:

==========================================================  ========================================================
input                                                       verdict
==========================================================  ========================================================
unchanged RTL, expected to be rejected                      FAIL, no failed check, no BENCH FAIL
clk_sym mux held, expected to pass                          FAIL, scan cycle 12: dec_sample0 is -520, expected -816
clk_mgmt mux held, expected to be rejected                  FAIL, 912 samples followed clk_scan
syntax error in the top's copy                              FAIL, exit 1, no latency figure
unknown mux instance                                        FAIL, no ec_clock_mux u_clock_mux_none
simulator missing                                           FAIL, exit 127
simulator killed (SIGSEGV)                                  FAIL, exit -11
time-out of 0 s                                             FAIL, stopped
==========================================================  ========================================================

Not run
-------

Sign-off's gatesim was not rerun with the changed bench, so the two failures above are not yet shown closed under the sign-off command.
The partition level's bench (``signoff/ec_pair.toml``) was not run either.
The held clk_mgmt mux passes the section, and no other run of the testbench raises ``scan_mode``.
