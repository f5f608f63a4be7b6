Power breakdown of release 1.2
==============================

Release 1.2 is the base of the power recovery. We ran sign-off's power check alone, each level with a folder of its own, on the layouts that the clean-checkout run of commit 7b02b0a built (``signoff run signoff/ec_pair.toml --only power --out ...`` and the same with the ECO top's configuration of that commit). The power is that of the final netlists with extracted parasitics, at the typical corner in ``func``, under the whole workload run of the testbench (7,591 cycles of 8 ns). Both runs repeat the recorded figures exactly: 58.31 mW a partition and 239.85 mW for the block.

The tables below come from ``scripts/power_breakdown.py`` (``make power-breakdown`` after a sign-off run), which sums sign-off's ``power/instances.tsv`` by cell class and by unit. A register or macro belongs to the unit its name starts with. A logic or repair cell is shared among the units of the registers and macros that its output reaches. The load rates come from ``make load-rates``, which runs the workload on the RTL with the monitors of ``tests/power/load_monitor.sv`` bound into the coefficient units and the table macros.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure, mW
     - ec_pair
     - greengage_ec, own cells
   * - power
     - 58.31
     - 6.60 (239.85 with four partitions)
   * - internal
     - 48.26
     - 4.04
   * - switching
     - 10.05
     - 2.56
   * - leakage
     - 0.007
     - 0.001
   * - clock
     - 3.29
     - 1.43
   * - sequential
     - 16.05
     - 3.37
   * - combinational
     - 9.27
     - 1.80
   * - macro
     - 29.70
     - 233.25 (the four partitions)

By cell class
-------------

.. list-table::
   :header-rows: 1

   * - class
     - ec_pair cells
     - ec_pair mW
     - top cells
     - top mW
   * - macros
     - 3
     - 29.70
     - \-
     - \-
   * - flops
     - 2,417
     - 16.05
     - 530
     - 3.37
   * - clock buffers
     - 363
     - 3.27
     - 110
     - 1.02
   * - clock gates
     - 0
     - 0
     - 5
     - 0.03
   * - hold buffers
     - 267
     - 0.18
     - 162
     - 0.05
   * - repair buffers
     - 2,899
     - 0.89
     - 798
     - 1.11
   * - logic
     - 27,240
     - 8.22
     - 2,309
     - 1.03

The three largest shares of the partition are the table macros (29.70 mW, 51%), the flops (16.05 mW, 28%) and the logic (8.22 mW, 14%).

By unit, with flops
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - loads
     - mW
     - flops mW
     - logic and repair mW
   * - u_table_echo, u_table_next_low, u_table_next_high
     - 282
     - every cycle
     - 32.13 (29.70 in the macros)
     - 2.15
     - 0.28
   * - u_tail
     - 909
     - 780 coefficient flops at 69.6% of edges, 129 every cycle
     - 10.39
     - 5.53 (4.22 coefficients)
     - 4.87
   * - u_table_coeffs
     - 496
     - 69.6% (echo), 69.7% (NEXT)
     - 4.46
     - 2.76
     - 1.70
   * - clock tree
     - \-
     - \-
     - 3.27
     - \-
     - \-
   * - u_table_refresh
     - 124
     - every cycle (10 on the first pass only)
     - 2.18
     - 0.92
     - 1.26
   * - u_table_read
     - 188
     - every cycle
     - 1.76
     - 1.51
     - 0.25
   * - u_lms_error
     - 147
     - every cycle
     - 1.37
     - 1.22
     - 0.15
   * - partition level (symbol line)
     - 174
     - every cycle
     - 1.35
     - 1.27
     - 0.08
   * - u_estimate
     - 44
     - every cycle
     - 0.82
     - 0.42
     - 0.41
   * - u_coeff_access
     - 49
     - 47 on a coefficient access only
     - 0.28
     - 0.26
     - 0.03

At the top the largest units are u_cancel (1.95 mW, 98 flops), the clock tree (1.02 mW), u_sample_align (0.77 mW), u_error_dist (0.68 mW), u_cfg_regs (0.57 mW, 93 flops that load on a configuration write only) and u_symbol_dist (0.57 mW).

Load rates under the workload
-----------------------------

.. list-table::
   :header-rows: 1

   * - group
     - loads
     - note
   * - E2 valid with the LMS enable set
     - 92.9% of edges
     - both echo and NEXT
   * - echo taps 0 to 7
     - 69.6% of word-edges
     - 69.6% change the word
   * - NEXT taps
     - 69.7%
     - 69.6% change the word
   * - tail taps 8 to 46
     - 69.6%
     - 69.6% change the word
   * - table macro writes
     - every edge
     - 3.3% write the word already stored

Every load but a few changes the word, and a word is idle at 30.4% of edges, when its error lane is in the dead zone or its history symbol is zero.

The macros
----------

The macro share is an estimate resting on the kit's SRAM Liberty, which has one typical table a pin. Its data and address pins cost about 0.01 pJ a toggle, but each clock edge of an enabled port costs 42.3 pJ for a write (A_MEN, A_WEN) and 36.0 pJ for a read (B_MEN, B_REN). Port B reads the table at every edge, and port A writes one refreshed word at every edge, so each macro takes 9.9 mW and the three take 29.70 mW of the partition's 58.31 mW. Both accesses are part of the function: each edge reads the word that the symbol window selects, and the refresh rewrites every word once in 313 edges, which the reads then see. Only a write of the word already stored could be dropped, and that is 3.3% of writes (0.5 mW) that no register can tell apart without a copy of the table.

Budget
------

The partition goal of 52.3 mW asks 6.0 mW, which is 21% of the 28.6 mW outside the macros. We budgeted each change from the tables above before changing the RTL. The flop clock pin costs 0.031 pJ an edge at typical (sg13g2_sdfrbpq_1, rise and fall), 3.9 uW at 125 MHz.

.. list-table::
   :header-rows: 1

   * - change
     - basis
     - saving, mW a partition (estimate)
   * - coefficient clock gating
     - 1,276 clock pins idle at 30.4% of edges (1.51), and the leaf nets below them (0.30), less 71 gates and their leaf buffers (0.3)
     - 1.5
   * - operand isolation of the LMS adders, no feedback muxes
     - 3.47 mW of logic feeds the coefficient words, idle at 30.4% of edges, and the hold muxes go
     - 1.2
   * - placement density 0.70 in place of 0.60
     - shorter wires, measured on the release 1.2 RTL (58.43 to 58.18 mW)
     - 0.25
   * - synthesis on the layout's Liberty
     - closes an open item, measured on the release 1.2 RTL (58.31 to 58.43 mW)
     - -0.1
   * - coefficient access registers gated
     - 47 flops that load on an access only
     - 0.15
   * - total
     -
     - 3.0

The plan's changes add up to about 3 mW a partition, half of the 6.0 mW needed, and to about 12.5 mW for the block with the top's configuration registers gated (0.3 mW), against 24.1 mW. The block goal also counts the top's own 6.60 mW, so four partitions at 52.3 mW leave the top no room to grow. We go ahead with the changes that the budget supports and measure each. If the goals are still missed after three measured attempts, they stay open with the best figure and this cause.

Measured against the budget
---------------------------

The changes kept in release 2.0 took the partition from 58.31 to 56.58 mW, 1.73 mW against the 3.0 mW budgeted, and the block from 239.85 to 232.97 mW.
Coefficient gating and isolation gave 1.11 mW against 2.7 mW, density 0.70 gave 0.27 mW, and a change that the budget did not hold, the refresh write skip, gave 0.64 mW; synthesis on the layout's Liberty cost 0.12 mW, and the partition's lower clock slew aim, which the clock-pin slew limit asked for, 0.17 mW.
The coefficient access registers were not gated (0.15 mW budgeted), and their 49 flops still take 0.26 mW.
The run record "Power recovery of release 2.0" has the figures after each change.
