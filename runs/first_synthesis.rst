First synthesis and the tail length
===================================

The first synthesis of the full RTL ran at the slow corner, 8 ns, with the partition's own port budgets.
We counted cells at three tail lengths to set ``TAIL_TAPS``, since the specification sizes the partition at about 29,000 cells.

=========  ======  ======  ==========
TAIL_TAPS  cells   flops   area (um2)
=========  ======  ======  ==========
38         28,760  2,359   373,016
39         29,050  2,385   377,098
40         29,643  2,411   383,551
=========  ======  ======  ==========

Each tail tap costs about 290 to 590 cells (a 20-bit coefficient, its LMS update, its product and its share of the adder tree).
We set ``TAIL_TAPS`` to 39, which lands nearest 29,000 and gives an echo span of 47 symbols.

The top synthesized to 2,287 cells (506 flops, five clock gates, two clock muxes) and 41,732 um2, far below the 16,000 cells that the requirements estimate for it.
The top's function is the sample and error registers, the five-operand cancel stage, the configuration path and the LPI controller, and none of it needs more.
We added nothing to reach the estimate, so the block is about 4 x 29,050 + 2,300 = 118,500 cells before scan and repair, not 132,000.

The partition has 2,385 flops against the plan's figure of about 3,500, because the tail keeps its products in the adder tree's group registers rather than in registers of their own.
The partition's area at 66% therefore comes out at 1.41 mm2, close to the requirements' 1.45 mm2 and below the plan's 1.55 mm2.

Worst slack with ideal clocks and no buffering was -0.67 ns (partition) and -1.94 ns (top).
Both come from unbuffered high-fanout nets (the partition reset and the top's reset into the cancel stage) and the tail's group sum, and synthesis's own estimate with wires and buffers met 8 ns at both levels.
Placement decides, and is recorded in first_placement.rst.
