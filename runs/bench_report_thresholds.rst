Count checks of the stop, restart and reset report
==================================================

``scripts/bench_tables.py`` builds the tables of ``doc/stop_restart_reset_bench.rst`` from the twelve run logs and rejects logs that fall short of the report's counts and limits.
Until now ``make bench-report-bad`` fed it a failed run, a missing table line and a missing log, and none of the counts was ever given a value past its limit.
Its reject mode also passed on any problem at all, so a copy could be rejected for a reason other than its fault.

Change
------

- ``--expect-reject`` now takes the text of the problem that the copy must raise, and passes only if one problem contains it.
- The script checks that each stop with known coefficients predicted at least 200 of the 260 samples after wake (``predicted`` in the ``lpi_state`` lines), the same bound as the bench's own check.
- ``make bench-report-bad`` makes thirteen copies of the logs from the RTL runs, each with one fault written by sed into one log, and runs the script on each.

Bad cases
---------

``make bench-report-bad THREADS=2`` passed in 13.7 s, with the twelve runs repeated first.
The first line of each case is the problem that it had to raise.

=============  ==============  ===========================================================================================
case           log             lines from the script
=============  ==============  ===========================================================================================
failed         reset_sym       ``reset_sym: BENCH FAIL cycle 4000 time 32000000: dut and model disagree``
line           lpi             ``lpi: loop delay 0, no wake in quiet``, and the same for loop delay 31
log            quiet_reset     ``quiet_reset: no log build/bench_report/bad/log/quiet_reset.log``
wake_limit     lpi             ``lpi: wake 37 cycles after quiet, first valid sample after 17 cycles, limit 16``, and 3 more
drain_wake     lpi             ``lpi: loop delay 31, no wake in the drain cycles with k = [17]``
predicted      lpi             ``lpi: stop at position 100 predicted 199 of 260 samples, fewer than 200``
kept_words     lpi             ``lpi: stop at position 250 read no old or no new kept word``
sweep_offset   reset_mgmt      ``reset_mgmt: the read sweep does not cover every offset from 0``
sweep_pulse    reset_both      ``reset_both: offset 2 pulse of 39.00 ns, not 40.0``
access         hazards         ``hazards: the partition reset during an access does not give both OK and REFUSED``
retrain        reset_traffic   ``reset_traffic: the retrain does not reset each partition once``
retrain_kept   reset_traffic   ``reset_traffic: retrain of partition 1 dropped valid or lost a running partition's coefficient``
quiet_release  quiet_reset     ``quiet_reset: no partition reset released in quiet and taken at wake``
=============  ==============  ===========================================================================================

Each case ended with ``the bad logs were rejected``.
The faults are written as patterns on the table lines, not as fixed values, so they still apply when a count moves.

Good logs and wrong expectations
--------------------------------

``make bench-report THREADS=2`` on the same runs passed (``pass  12 runs passed``) and wrote the tables, with both stops at 237 and 234 predicted samples.
The script was also run by hand on inputs that must fail:

=====================================================================  =============================================================
input                                                                  verdict
=====================================================================  =============================================================
good logs, expected to be rejected for ``limit 16``                    exit 1, ``the bad logs were not rejected for "limit 16"``
wake_limit copy, expected to be rejected for ``no wake in quiet``      exit 1, the four limit lines, then not rejected for that text
=====================================================================  =============================================================

Not run
-------

The bench's own checks of the same counts (``only N of 260 samples predicted``, the kept words, the quiet-reset release) were not run against a faulty design or model.
The faulty copies test the report's script alone.
