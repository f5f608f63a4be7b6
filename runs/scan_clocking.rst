Scan clocking in the latency run
================================

The latency run of the testbench ends with a scan-clocking section (task ``scan_clocking``).
It raises ``scan_mode`` for 240 clk_scan cycles while clk_sym keeps running at 8 ns and clk_mgmt is held low.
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
- Every register of the configuration port (``ec_cfg_packet`` and its acknowledge synchronizer) is clocked by clk_scan through ``u_clock_mux_mgmt``. An ID read sent from scan cycle 20 must be answered in full by scan cycle 60 (section Held clk_mgmt mux).
- After a full reset the block runs 400 cycles of random traffic against the reference model, with more than 300 predicted samples.

Shift is never exercised here, since ``scan_en`` stays low.
The scan flops' scan enable and scan input, the gates' scan-enable pin (SCE), the lockup latches and the order and length of the chains are left to the scan-shift simulation (``make scan-shift-pair``, ``make scan-shift-top``), which shifts every chain of the routed netlists with ``scan_en`` high.
The reset synchronizers on the muxed clk_mgmt (``u_rst_mgmt``, ``u_rst_sym_mgmt``) are bypassed in scan mode, so their flops are not observed.

Bad cases
---------

``make scan-clock-bad`` writes two copies of the top's RTL, one with ``u_clock_mux_sym`` and one with ``u_clock_mux_mgmt`` given ``.scan_mode (1'b0)`` (``build/checks/scan_clock_bad/sym/rtl`` and ``.../mgmt/rtl``), and runs the latency run on each.
Each passes only if the run reaches its latency figures and ends in BENCH FAIL, with a scan-section check as its first failure: a ``dec_sample`` mismatch for the clk_sym mux and the ID read for the clk_mgmt mux.
``make scan-clock-rtl`` runs the same on the unchanged RTL and passes only on BENCH PASS with no failed check, a nonzero count of compared samples and the line of the answered ID read.
A compile error, a crash or a run stopped after 300 s fails both targets.

Lines from the clk_sym case, as first recorded:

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

Not run at the time
~~~~~~~~~~~~~~~~~~~

Sign-off's gatesim was not rerun with the changed bench, so the two failures above were not yet shown closed under the sign-off command.
The partition level's bench (``signoff/ec_pair.toml``) was not run either.
The held clk_mgmt mux passed the section, and no other run of the testbench raises ``scan_mode``.
The next section closes the clk_mgmt mux and the top's gatesim.

Held clk_mgmt mux
-----------------

The section above made no configuration access under ``scan_mode`` and clk_mgmt kept running at 40.1 ns.
A copy of the RTL with ``u_clock_mux_mgmt`` given ``.scan_mode (1'b0)`` therefore passed, with the same 912 samples as the RTL.

Change
~~~~~~

- The bench's clk_mgmt generator takes a flag, ``mgmt_stopped``, which holds clk_mgmt low and drops its compare strobe from the next period on.
- The section sets the flag after its last register write, 80 clk_sym cycles before ``scan_mode`` rises, and clears it when ``scan_mode`` falls, ahead of the full reset.
- From scan cycle 20 it drives an ID read (three request bytes) on the configuration port at clk_scan's falling edges, with ``cfg_out_ready`` high.
- At scan cycle 60 the four response bytes must have been seen, with the header 00 and the data EC0027. Otherwise the check fails with ``scan cycle 60: the ID read got N of 4 response bytes with clk_mgmt stopped``, or with the bytes read.

With clk_mgmt stopped, only clk_scan through ``u_clock_mux_mgmt`` can move ``ec_cfg_packet``.
The request reaches ``ec_cfg_regs`` on clk_scan through ``u_clock_mux_sym``, so the read crosses between the two muxed clocks both ways.
Because the strobe also stops, the latency run's model comparisons fall from 4652 to 4636, and its predicted samples stay at 2162.
``scripts/scan_clock.py`` takes the expected first failure as text (``--expect-reject dec_sample``, ``--expect-reject "the ID read"``) and requires the answered-read line on the good design.

Results
~~~~~~~

The runs below are of the working tree at commit 5f6ec93 with the uncommitted bench change (tb/tb.sv, sha256 5175c6b2), ``THREADS=2``.
The bench of 5f6ec93 was run through a copy of the design description that names it in place of tb/tb.sv.

``make scan-clock-rtl`` (1.0 s):

::

    scan mode: 912 samples followed clk_scan
    scan mode: the ID read was answered on clk_scan with clk_mgmt stopped, last byte at scan cycle 32
    pass  latency (1 s, exit 0, .../checks/scan_clock/latency.log): BENCH PASS, 912 samples followed clk_scan, the ID read was answered on it

``make scan-clock-bad`` (1.6 s for both cases):

::

    bad   .../checks/scan_clock_bad/sym/rtl/greengage_ec.sv: u_clock_mux_sym has .scan_mode (1'b0)
    CHECK FAILED cycle 3153 time 25220000: scan cycle 12: dec_sample0 is -520, expected -816
    pass  latency (0 s, exit 0, .../scan_clock_bad/sym/latency.log): the held mux was rejected, first at scan cycle 12: dec_sample0 is -520, expected -816
    bad   .../checks/scan_clock_bad/mgmt/rtl/greengage_ec.sv: u_clock_mux_mgmt has .scan_mode (1'b0)
    scan mode: 912 samples followed clk_scan
    CHECK FAILED cycle 3273 time 26180000: scan cycle 60: the ID read got 0 of 4 response bytes with clk_mgmt stopped
    BENCH FAIL cycle 4541 time 36328000: 1 failed checks
    pass  latency (1 s, exit 0, .../scan_clock_bad/mgmt/latency.log): the held mux was rejected, first at scan cycle 60: the ID read got 0 of 4 response bytes with clk_mgmt stopped

==============================  ============  ===========================================================================
design                          bench         result
==============================  ============  ===========================================================================
RTL                             5f6ec93       BENCH PASS, 912 samples followed clk_scan, no ID read
RTL                             working tree  BENCH PASS, 912 samples, ID read answered at scan cycle 32
RTL, clk_mgmt mux held          5f6ec93       BENCH PASS, 912 samples followed clk_scan
RTL, clk_mgmt mux held          working tree  scan cycle 60: the ID read got 0 of 4 response bytes with clk_mgmt stopped
RTL, clk_sym mux held           working tree  scan cycle 12: dec_sample0 is -520, expected -816
==============================  ============  ===========================================================================

Under the sign-off command, with the changed bench:

- ``signoff run signoff/greengage_ec.toml --only bench -j 4 --out build/so_tests_bench`` passed 17 of 17 items in 56 s. The latency run answered the ID read at scan cycle 32 there too.
- ``signoff run signoff/greengage_ec.toml --only gatesim -j 4 --out build/so_tests_1`` passed 24 of 24 items in 118 s. All eight latency runs (synthesized and final netlist, three random starts and all ones) printed the answered ID read at scan cycle 32.

The netlists came from ``make THREADS=4 final-pair views-pair final-top gds-top`` on commit 5f6ec93 in an empty build folder.
The bench is not an input of the layouts.

Each target was also seen to fail on a wrong input:

=====================================================  ====================================================================
input                                                  verdict
=====================================================  ====================================================================
bench of 5f6ec93, unchanged RTL, expected to pass      FAIL, the scan section did not answer its ID read
bench of 5f6ec93, clk_mgmt mux held, to be rejected    FAIL, no failed check, no BENCH FAIL
unchanged RTL, to be rejected for the ID read          FAIL, no failed check, no BENCH FAIL
clk_mgmt mux held, to be rejected for dec_sample       FAIL, the first failure is not a scan check on dec_sample
clk_sym mux held, to be rejected for the ID read       FAIL, the first failure is not a scan check on the ID read
clk_mgmt mux held, expected to pass                    FAIL, scan cycle 60: the ID read got 0 of 4 response bytes
ID changed to EC01 in a copy of ec_cfg_regs.sv         FAIL, scan cycle 60: the ID read answered 00 ec0127, expected 00 ec0027
=====================================================  ====================================================================

Not run
~~~~~~~

- The partition level's bench and gatesim (``signoff/ec_pair.toml``), and the coverage and mutants checks at either level, were not run with the changed bench.
- The held clk_mgmt mux was simulated on the RTL only, not in a netlist.
- The landing checks (``make check``) were not run whole. Of its steps, ``scan-clock-rtl``, ``scan-clock-rejects-bad-case``, ``bench-report`` and ``bench-report-rejects-bad-case`` were run as make targets and passed.
