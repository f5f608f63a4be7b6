Table accesses by address range
===============================

Each partition holds three tables (echo, NEXT low and NEXT high), each a 512x32 two-port macro inside the wrapper ``ec_table_ram``, of which the 313 words 0 to 312 are used.
Port B reads the word that the symbol window selects at every clock edge, in reset too, and port A writes one refreshed word at every edge, walking 0 to 312, or skips it once no table coefficient has loaded for 320 edges.
We wanted to know how these accesses fall on the codes 0 to 255 and 256 to 312, and on blocks of 64 codes, under the workload and under each test of the bench.

The monitor of ``tests/power/load_monitor.sv`` now counts at the wrapper's ports (``read_addr``, ``write_valid``, ``write_skip``, ``write_addr``), not at the macro, so a derivative with other memories keeps it.
Every edge of the wrapper's clock counts as one read, and a write with ``write_skip`` set counts as skipped.
``make load-rates`` runs every ``+test=`` entry of the bench's plusargs in the design's JSON, four at a time on one simulator thread each, each under a 120 s time-out.
It fails on a run without BENCH PASS or with a nonzero status, on a wrapper without one of its blocks, on an access outside 0 to 312 or to an unknown address, on block sums that differ from the wrapper's write and skip counts, and on a test of the list without a log.
The skipped-word check (a skip of a word that the table does not hold) now runs under every test, and no test has one.

The figures below come from ``make load-rates`` at commit eea833a, and they were the same in each of its repeats.
Counts are summed over the 12 wrappers of the four partitions, and a rate is a count over their edges.
The edges start at the first edge at which the partition reset is known, which leaves out the two edges of every wrapper at which the simulator still has it unknown.

Workload
--------

.. list-table:: workload, 91,260 edges (7,605 a wrapper)
   :header-rows: 1

   * - codes
     - reads
     - rate
     - writes
     - rate
     - skipped
     - rate
   * - 0-255
     - 71,280
     - 78.1%
     - 72,000
     - 78.9%
     - 2,664
     - 2.9%
   * - 256-312
     - 19,980
     - 21.9%
     - 16,416
     - 18.0%
     - 0
     - 0.0%
   * - 0-63
     - 17,706
     - 19.4%
     - 18,504
     - 20.3%
     - 696
     - 0.8%
   * - 64-127
     - 18,045
     - 19.8%
     - 17,832
     - 19.5%
     - 768
     - 0.8%
   * - 128-191
     - 17,829
     - 19.5%
     - 17,664
     - 19.4%
     - 768
     - 0.8%
   * - 192-255
     - 17,700
     - 19.4%
     - 18,000
     - 19.7%
     - 432
     - 0.5%

The last block, 256 to 312, holds 18.2% of the codes and takes 21.9% of the reads.
The all-zero window reads address 312, and so does every edge in reset.
A probe counter (not committed) found 347 of partition 0's 7,605 reads at address 312 under the workload, and 3,252 of 4,129 under ``latency``.
The workload's skipped writes all fall below 256.

Every test
----------

.. list-table:: Share of the edges, by range
   :header-rows: 1

   * - test
     - edges
     - reads 0-255
     - reads 256-312
     - writes 0-255
     - writes 256-312
     - skipped 0-255
     - skipped 256-312
   * - workload
     - 91,260
     - 78.1%
     - 21.9%
     - 78.9%
     - 18.0%
     - 2.9%
     - 0.0%
   * - latency
     - 49,548
     - 16.5%
     - 83.5%
     - 16.7%
     - 3.5%
     - 66.0%
     - 13.1%
   * - lpi
     - 133,536
     - 71.7%
     - 28.3%
     - 60.4%
     - 13.2%
     - 21.6%
     - 4.7%
   * - reset_mgmt
     - 155,040
     - 79.2%
     - 20.8%
     - 9.4%
     - 2.0%
     - 72.4%
     - 15.9%
   * - reset_sym
     - 274,020
     - 76.2%
     - 23.8%
     - 94.4%
     - 1.1%
     - 0.7%
     - 0.0%
   * - reset_both
     - 200,568
     - 74.2%
     - 25.8%
     - 92.1%
     - 1.5%
     - 1.0%
     - 0.0%
   * - reset_traffic
     - 123,696
     - 78.4%
     - 21.6%
     - 57.9%
     - 11.5%
     - 24.9%
     - 5.1%
   * - quiet_reset
     - 41,328
     - 71.9%
     - 28.1%
     - 51.9%
     - 11.9%
     - 31.2%
     - 4.2%
   * - hazards
     - 345,240
     - 79.4%
     - 20.6%
     - 14.9%
     - 2.9%
     - 67.1%
     - 14.7%
   * - bypass
     - 30,492
     - 68.4%
     - 31.6%
     - 61.0%
     - 12.3%
     - 22.1%
     - 3.4%
   * - illegal
     - 51,096
     - 74.0%
     - 26.0%
     - 16.3%
     - 3.3%
     - 65.9%
     - 14.1%
   * - fullscale
     - 373,200
     - 98.2%
     - 1.8%
     - 21.8%
     - 4.8%
     - 60.1%
     - 13.3%

The generated ``build/power/loads/load_rates.rst`` has the counts and the five blocks of every test.
Three tests stand apart from the workload:

- ``latency`` reads the last block at 83.5% of edges, mostly address 312.
- ``fullscale`` reads 0 to 63 at 76.1% and 128 to 191 at 20.5% of edges, and the blocks 64 to 127 and 192 to 255 at under 1% each.
- ``reset_sym`` and ``reset_both`` write the last block at 1.1% and 1.5% of edges and skip almost nothing. The walk of the refresh starts again at address 0 after each partition reset, so 0 to 191 take most of the writes (``reset_sym``: 91.2% of edges, against 4.2% for 192 to 312).

Run time
--------

Each figure is the range of three to five runs on this machine while other work ran, with the two commits alternating.

.. list-table::
   :header-rows: 1

   * - target
     - before (7948bc3)
     - after (eea833a)
   * - ``make load-rates``
     - 1.2 to 1.6 s, the workload alone
     - 3.8 to 5.5 s, 12 tests
   * - ``make load-rates-bad`` (runs ``load-rates`` first)
     - 1.7 to 2.2 s
     - 4.6 to 5.9 s
   * - ``make load-rates-skip-bad``
     - 0.6 to 0.7 s
     - 0.6 to 0.7 s

The landing checks and ``make signoff`` call ``load-rates`` twice, so they take about 7 s more. One test took 0.5 to 2.4 s on one thread, 17 s for the 12 together.

Bad cases
---------

``make load-rates-bad`` keeps its three cases and adds three: a workload log without the line of block 256 to 312 of ``u_pair2.u_table_next_low``, a test folder without the last test's log, and a test log without BENCH PASS.
The script refused each:

.. code-block:: text

   load_rates: tb.dut.u_pair2.u_table_next_low.u_load_monitor lacks the block 256-312 in build/power/loads/bad/range.log
   load_rates: build/power/loads/bad/no_test/fullscale.log is missing
   load_rates: build/power/loads/bad/test_verdict/latency.log has no BENCH PASS

A run that overran its time-out failed the target too (``make load-rates LOAD_TIMEOUT=0.3``: every run ended with status 124).
``make load-rates-skip-bad`` is refused as before, by the bench's BENCH FAIL ahead of its 306 wrong skips a wrapper.

Not checked
-----------

- The counts are of the RTL. The netlist was not run with the monitors.
- A plusargs entry with ``+test=`` and other words is refused, not run. A test that the JSON lists before the testbench knows it fails the target with BENCH FAIL.
- The script holds the five blocks, while the monitor derives them from ``TABLE_WORDS``. A change of table size fails the check until the script follows.
- ``load-rates-skip-bad`` is refused by the bench's verdict first, so it shows the skipped-word check only through ``load-rates-bad``'s edited log.
