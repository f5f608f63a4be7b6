Power of the banked tables
==========================

Release 2.1 measured 56.58 mW a partition and 232.97 mW for the block, against release 2.0's goals of 52.3 and 215.8 mW, and the three 512x32 table macros took 28.80 mW of each partition.
Release 3.0 splits each table into a bank of 256 words and a bank of 64 words and enables only the bank that an access addresses, with one driven enable per port (``B_REN``, ``A_WEN``; ``MEN`` tied high).
Every figure below is sign-off's power check at the typical corner in ``func``, on the final netlists with extracted parasitics, under the whole workload run of the testbench, from the recorded run of release 3.0 (commit ed7f039, ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout with an empty build folder).

Budget and measure by bank
--------------------------

The budget takes the table accesses of the workload by address range (``make load-rates``, workload row, the same on release 2.1's RTL and on release 3.0's): reads 78.1% of edges at codes 0 to 255 and 21.9% at 256 to 312, writes 78.9% and 18.0%, and 2.9% of edges with a skipped write.
The energies are the kit's typical Liberty at the clock pins, under the ``when`` conditions of the pins as they are driven: 26.006 pJ a read and 33.450 pJ a write of the 256-word bank, 20.363 pJ and 26.462 pJ of the 64-word bank, and 0 pJ with ``MEN`` high and both enables low.
At 125 MHz:

===============  ===================================  ==============  ====================================
bank             budget                               measured        instances
===============  ===================================  ==============  ====================================
256 words        0.781 x 26.006 + 0.789 x 33.450 pJ   5.961 to        ``u_table_*.u_bank_low``
                 = 46.70 pJ, 5.838 mW                 5.994 mW
64 words         0.219 x 20.363 + 0.180 x 26.462 pJ   1.283 to        ``u_table_*.u_bank_high``
                 = 9.22 pJ, 1.153 mW                  1.316 mW
three tables     20.97 mW                             21.83 mW
===============  ===================================  ==============  ====================================

The measured figures are sign-off's per-instance power of the six banks (``build/signoff/ec_pair/power/instances.tsv``).
Each 256-word bank reads 0.12 to 0.16 mW over its budget (2 to 3%), and each 64-word bank 0.13 to 0.16 mW (11 to 14%).
The budget counts only the clock-pin energies, and the rest is the banks' input pins, which see every address and data change whichever bank an access enables. The estimate before layout put that at about 0.5 mW a partition (0.08 pJ a toggle), and the six banks read 0.85 mW over.
Sign-off's split of a bank's power by pin was not read.
With one driven enable per port the read share that sign-off prices is the access share: the 64-word banks read 1.3 mW each, where two pins from one decode would have priced their reads at 0.219 squared.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure, mW
     - ec_pair 2.1
     - ec_pair 3.0
     - top's own cells 2.1
     - top's own cells 3.0
   * - power
     - 56.58
     - 50.54
     - 6.67
     - 6.52
   * - internal
     - 46.54
     - 39.78
     - 4.14
     - 4.01
   * - switching
     - 10.03
     - 10.75
     - 2.53
     - 2.51
   * - leakage
     - 0.007
     - 0.006
     - 0.001
     - 0.001
   * - clock
     - 3.80
     - 4.00
     - 1.39
     - 1.35
   * - sequential
     - 14.56
     - 14.52
     - 3.36
     - 3.32
   * - combinational
     - 9.42
     - 10.19
     - 1.92
     - 1.85
   * - macro
     - 28.80
     - 21.83
     - 226.31 (four partitions)
     - 202.15 (four partitions)

Release 2.1's columns are release 2.0's figures, which its recorded run repeated.
The block reads 208.67 mW against 232.97 mW (-24.30 mW, -10.4%), and a partition 50.54 mW against 56.58 mW (-6.04 mW, -10.7%).
The macros fall by 6.97 mW a partition. The partition's combinational power rises by 0.77 mW and its switching power by 0.72 mW: the outer banks' nets run along the channels and corridors (wire length 1.59 m against 1.46 m), with repeaters and the bank select in front of each capture register, and the clock tree drives twelve macro clock pins where it drove six (+0.20 mW).

Margin
------

================  ========  =========  ==========
level             goal      measured   margin
================  ========  =========  ==========
``ec_pair``       52.3      50.54      1.76 mW
``greengage_ec``  215.8     208.67     7.13 mW
================  ========  =========  ==========

The estimate before layout was 48.7 mW a partition and 201.5 mW for the block: release 2.1's partition less its macros, plus the budget above, with the banks' input pins and the bank logic left to the margin.
The 1.8 mW a partition between it and the measure are the banks' input pins (0.85 mW), the combinational logic and wires that the channels and the bank select add (0.77 mW) and the larger clock tree (0.20 mW).
The figures rest on the kit's typical-only SRAM Liberty and on activity from a run without cell delays, so glitch power is left out, as sign-off notes.
