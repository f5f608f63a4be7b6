Power recovery of release 2.0
=============================

Release 2.0 keeps release 1.2's function, outline, macro places and pins at both levels and lowers the power that sign-off measures: at the typical corner in ``func``, on the final netlists with extracted parasitics, under the whole workload run of the testbench (7,591 cycles of 8 ns).
Its goals are 52.3 mW a partition and 215.8 mW for the block, 10% under release 1.2's 58.31 mW and 239.85 mW.
Both are missed, and both stand in the pending list with their best figure and cause.
Release 1.2's breakdown, and the budget that was made from it before any RTL change, are in "Power breakdown of release 1.2".

Every figure below is sign-off's power check (``signoff run signoff/ec_pair.toml --only power`` with a folder of its own, or the power item of a whole run), summed by class and by unit with ``scripts/power_breakdown.py``.
The "after" columns come from the whole sign-off run of commit a420f5b (runs table, row 14); the attempts were measured on builds of working trees on the way there, each named by the commit it started from and the change on top.

Before and after, by sign-off figure
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure, mW
     - ec_pair 1.2
     - ec_pair 2.0
     - top's own cells 1.2
     - top's own cells 2.0
   * - power
     - 58.31
     - 56.58
     - 6.60
     - 6.67
   * - internal
     - 48.26
     - 46.54
     - 4.04
     - 4.14
   * - switching
     - 10.05
     - 10.03
     - 2.56
     - 2.53
   * - leakage
     - 0.007
     - 0.007
     - 0.001
     - 0.001
   * - clock
     - 3.29
     - 3.80
     - 1.43
     - 1.39
   * - sequential
     - 16.05
     - 14.56
     - 3.37
     - 3.36
   * - combinational
     - 9.27
     - 9.42
     - 1.80
     - 1.92
   * - macro
     - 29.70
     - 28.80
     - 233.25 (four partitions)
     - 226.31 (four partitions)

The block measures 232.97 mW against release 1.2's 239.85 mW (-6.88 mW, -2.9%), and a partition 56.58 mW against 58.31 mW (-1.74 mW, -3.0%).

Before and after, by cell class
-------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - ec_pair 1.2, cells
     - mW
     - ec_pair 2.0, cells
     - mW
     - top 1.2, cells
     - mW
     - top 2.0, cells
     - mW
   * - macros
     - 3
     - 29.70
     - 3
     - 28.80
     - \-
     - \-
     - \-
     - \-
   * - flops
     - 2,417
     - 16.05
     - 2,426
     - 14.56
     - 530
     - 3.37
     - 532
     - 3.36
   * - clock buffers
     - 363
     - 3.27
     - 479
     - 3.34
     - 110
     - 1.02
     - 108
     - 1.05
   * - clock gates
     - 0
     - 0
     - 71
     - 0.40
     - 5
     - 0.03
     - 5
     - 0.03
   * - hold buffers
     - 267
     - 0.18
     - 225
     - 0.16
     - 162
     - 0.05
     - 260
     - 0.08
   * - repair buffers
     - 2,899
     - 0.89
     - 2,814
     - 1.05
     - 798
     - 1.11
     - 845
     - 1.17
   * - logic
     - 27,240
     - 8.22
     - 25,028
     - 8.28
     - 2,309
     - 1.03
     - 2,356
     - 0.98
   * - total
     - \-
     - 58.31
     - \-
     - 56.58
     - \-
     - 6.60
     - \-
     - 6.67

Before and after, by unit
-------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - flops 2.0
     - 1.2, mW
     - 2.0, mW
     - change, mW
   * - u_table_echo, u_table_next_low, u_table_next_high
     - 282
     - 32.13 (29.70 macros)
     - 31.31 (28.80 macros)
     - -0.82
   * - u_tail (39 gated words)
     - 909
     - 10.39
     - 9.68
     - -0.71
   * - u_table_coeffs (32 gated words)
     - 496
     - 4.46
     - 3.99
     - -0.47
   * - clock tree
     - \-
     - 3.27
     - 3.34
     - +0.07
   * - u_table_refresh (with the quiet count)
     - 133
     - 2.18
     - 2.32
     - +0.14
   * - u_table_read
     - 188
     - 1.76
     - 1.74
     - -0.02
   * - u_lms_error
     - 147
     - 1.37
     - 1.45
     - +0.08
   * - partition level (symbol line)
     - 174
     - 1.35
     - 1.36
     - +0.01
   * - u_estimate
     - 44
     - 0.82
     - 0.81
     - -0.01
   * - u_coeff_access
     - 49
     - 0.28
     - 0.29
     - +0.01

A gate counts with the unit of its word. At the top the largest units are u_cancel (1.95 to 1.97 mW), the clock tree (1.02 to 1.05 mW), u_sample_align (0.77 mW both), u_error_dist (0.68 to 0.69 mW), u_cfg_regs (0.57 to 0.58 mW) and u_symbol_dist (0.57 mW both); the top's RTL changed only by release 1.2's ECO, and its own cells rose by 0.07 mW, mostly in hold and repair buffers.

Changes kept
------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - partition before, mW
     - after, mW
     - saving, mW
     - where it shows
   * - synthesis on the layout's Liberty (closes an open item of release 1.2)
     - e8d2868, 6667b6b
     - 58.312 (release 1.2)
     - 58.429
     - -0.117
     - logic cells, sized for the slower copy
   * - coefficient clock gates and operand isolation of the LMS adders (A1)
     - 3c331d0
     - 58.429
     - 57.315
     - 1.114
     - flops 16.05 to 14.37, 71 gates at 0.39
   * - placement at a density of 0.70 (A2)
     - 69d5f4d
     - 57.315
     - 57.041
     - 0.274
     - switching power of shorter wires
   * - refresh write skip (A3)
     - 3c331d0
     - 57.041
     - 56.404
     - 0.637
     - macros 29.70 to 28.80
   * - partition clock tree with its own slew aim (required by the clock-pin slew limit)
     - c9a485e, 42956ea
     - 56.404
     - 56.58
     - -0.172
     - clock buffers

The A3 build took 2.9% of the table writes away (each 42.3 pJ by the kit's SRAM Liberty) and counted none that changed a word (``make load-rates``).
At that point its leaves reached 151.84 ps of clock-pin slew at typical, over sign-off's 150 ps, so the partition's tree was built again with a lower aim at its register pins; that costs some clock power and is part of the release, not a saving.

Changes tried and dropped
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - partition, mW
     - why it was dropped
   * - repair_timing -recover_power after the setup and hold repair, on the release 1.2 RTL
     - 58.427 (58.429 without)
     - the repair found no cell to size down within the slack, and the layout came out the same
   * - setup repair asked to add fewer cells, on the release 1.2 RTL
     - 58.446
     - more power, not less
   * - placement at a density of 0.80, on the release 1.2 RTL
     - 58.218 (0.70: 58.181)
     - no better than 0.70, with less room for repair
   * - the partition's tree with a skew bound of 0.35 ns in place of 0.15, on A3
     - 56.246 (A3: 56.404)
     - the block's clock arrival at its port registers fell to 1.817 ns at slow and 0.750 ns at fast, against release 1.2's 2.321 and 0.966, outside the 0.1 ns that chip integration balances to

The budget of "Power breakdown of release 1.2" put the plan's changes at about 3 mW a partition; the measured changes kept give 1.74 (58.312 to 56.576) mW.
Coefficient gating and isolation gave 1.11 mW of the 2.7 mW budgeted for them: the gated words still load at 69.6% of edges, and the isolated adders' inputs change whenever a word moves.

Why the goals are missed
------------------------

The three table macros take 28.80 mW, about half of the partition, by the kit's SRAM Liberty: 42.3 pJ for each write and 36.0 pJ for each read, and the function reads one word of each table at every edge and refreshes one word of each at every edge.
The refresh write skip takes only the writes that change nothing, which no register can find without a copy of the table except after a long quiet spell.
Outside the macros the goal asks 21% of the rest, and the rest is mostly the flops' clock pins (0.031 pJ an edge each, at 125 MHz) of registers that load at most edges.

A read skip was estimated and not built: 4.5% of edges read the address of the edge before with no write to it between (``make load-rates`` with a probe counter, not committed), which would save about 0.6 mW a partition if the capture register held the last word.
It changes the macros' read timing and the bypass logic, and it would not close the gap either.

Clocks after the recovery
-------------------------

The 71 coefficient gates of each partition are timed at their enable pins in every mode at slow and fast (timing figures, section ec_pair alone, from the recorded run).
Their worst clock-gating slack is +1.661 ns for setup and +1.002 ns for hold at slow in ``func``, and +3.877 ns and +0.347 ns at fast; ``shift`` and ``capture`` read +10.801 and +1.002 ns at slow and +13.017 and +0.347 ns at fast.
No gating check fails in any mode or corner, and the top's five gates of release 1.2 pass as before.

============================================  ====================  ====================
figure                                        release 1.2           release 2.0
============================================  ====================  ====================
partition skew at slow (sign-off)             0.110 ns              0.096 ns
partition clock-pin slew at typical           108 ps                102.8 ps
partition insertion at slow, mean (sign-off)  \-                    0.958 ns
macro branch's lead over its capture          0.2 to 0.3 ns         0.248 to 0.254 ns
registers at slow
block insertion and skew at slow              2.450 and 0.342 ns    2.498 and 0.420 ns
block insertion and skew at fast              1.050 and 0.145 ns    1.079 and 0.234 ns
arrival at the top's registers, slow          2.321 ns              2.321 ns
arrival at the top's registers, fast          0.966 ns              0.964 ns
============================================  ====================  ====================

The release 2.0 figures come from the recorded run of commit a420f5b: sign-off's clocks check, the partition's tree report (``build/ec_pair/reports/cts_clocks.txt``) and ``make clock-report-top``; release 1.2's from its integration notes and recorded run.
The partition's skew budget (0.5 ns) was left alone: a bound of 0.35 ns in place of 0.15 saved 0.16 mW but moved the block's clock arrival by half a nanosecond (changes dropped, above).
