Layout of the memory test
=========================

Release 4.0 adds the memory test (specification, section Memory test) to the partition on release 3.0's outline and floorplan, and 27 pins on the partition's south edge (integration notes, section Pins).
The layouts were judged at placement and global route first, then through the clock tree to the routed partition and top, with sign-off's layout checks at both levels before the whole run.
Each figure names the commit whose layout made it; the runs were ``make final-pair views-pair gds-top final-top views-top clock-report-top`` in the working checkout, with the commit's files unchanged unless the text says otherwise.

Placement and global route
--------------------------

The recorded run of release 4.0 (commit 05cf0f2, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout) against release 3.0's (commit ed7f039); the global route is ``make trial-route-pair`` on each run's placement:

=====================================  ====================  ==========================
figure                                 release 3.0           release 4.0
=====================================  ====================  ==========================
cells after synthesis                  27,081                28,684 (+1,603)
registers after synthesis              2,397                 2,499 (+102)
cells after placement                  30,526                32,299 (+1,773)
utilization after placement            65.5%                 66.9%
setup at slow after placement          +0.113 ns             +0.396 ns
global route overflow                  0                     72 tracks on 46 edges
setup at slow after global route       +0.307 ns             +0.239 ns
cells after routing                    31,569                33,415 (+1,846)
utilization after routing              66.0%                 67.6%
=====================================  ====================  ==========================

The first placement of the memory test (commit 05b684f) read 66.8% and 31,888 cells, with no overflow (total demand 28.0% of the routing resource) and +0.239 ns at slow with ideal clocks, so the floorplan was kept, and so did the placement of commit 2081b5b.
The final placement's trial route overflows by up to four tracks in 46 gcell edges of Metal3 and Metal5 (28.9% of the resource in use), all at the south-west stack's east end (x = 662 to 698 um, y = 86 to 115 um), where the NEXT estimates and the tables' nets turn north beside the lane.
The flow's own route stage, with its repairs, routed that placement with 0 router violations and 0 antennas, and sign-off's routing, DRC and LVS checks passed, so the floorplan was not changed for it.
Utilization rose by 1.9 points where the plan expected one: the controller, its record and the three comparators take about 1,700 cells, twice the plan's 800, most of them the compares' XOR and OR trees over 92 bits and the record's priority encoder.
No new net enters a pin channel or corridor.
The keep-outs hold no cell, and every macro pin still has exactly one net: on the layout of commit 2081b5b, 1,547 nets reach the macros' pins against release 3.0's 1,543, the difference being address and data nets that the repairs share between the two banks of a table or give each bank alone.

Macro paths
-----------

``make macro-paths`` at slow on the routed partition (commit 3e9b3cc, the compare isolated) with the test select in place, worst setup slack by pin group over the three tables, in ns:

================  ====================  ====================
pin group         release 3.0           release 4.0
================  ====================  ====================
``A_ADDR``        4.838                 2.006
``A_DIN``         5.711                 1.216
``A_WEN``         4.205                 3.101
``B_ADDR``        0.766                 1.143
``B_REN``         0.844                 1.050
``B_DOUT`` read   0.547                 0.792
================  ====================  ====================

The select (sg13g2_mux2_1 and its repair) takes the write side's large slack down by 2 to 4.5 ns, but the read addresses and enables gained 0.2 to 0.4 ns over release 3.0: the tree builder placed the macro branches 0.24 to 0.26 ns ahead of their capture registers, inside the 0.2 to 0.3 ns window that the flow asks, and the capture registers came later in the longer tree (section Partition clock).
The lead was therefore kept as release 3.0 set it.

Partition clock
---------------

The first routed partitions showed that the tree builder's result moves with small changes of the netlist.
Four routed partitions with the same floorplan gave these trees at slow:

=========  ======================================================  ==========  ===============  ============
commit     change                                                  tree root   mean insertion   setup, slow
=========  ======================================================  ==========  ===============  ============
1933c02    first layout, pins 0.1 um west of their track centres   inv_8       0.96 ns          +0.302 ns
05b684f    pins on their track centres                             inv_2       1.37 ns          +0.090 ns
fcfc623    injection registers on a gate of their own              inv_8       0.96 ns          +0.310 ns
3e9b3cc    compare inputs isolated                                 buf_16      1.15 ns          +0.127 ns
6d2e491    three gates in the controller                           buf_8       1.18 ns          +0.202 ns
2081b5b    the root given as an inv_8                              inv_8       1.11 ns          +0.277 ns
64b4790    the controller's gates also open in reset               inv_8       1.26 ns          +0.241 ns
=========  ======================================================  ==========  ===============  ============

At commit 05b684f one clock gate held all 84 registers of the controller, which placement spread from the output pins at the south edge to the tables' logic 600 um north.
The builder reached that gate 0.20 ns after the clock pin and built a 1.2 ns branch under it, and it balanced every other register to that branch.
The controller's registers were then split over three gates, each over a group that placement keeps together (the injection registers, the status registers by the output pins, and the March and compare registers by the tables' logic), which took the widest gated branch's lead over the last register from 0.77 ns to 0.56 ns.
The root cell still moved with each netlist, and a tree's insertion followed it, so the root is now given (commit 2081b5b): an inv_8, as in release 3.0's tree and in both trees under 1.0 ns above.
Tried on the final netlist, an inv_8 root gave 1.106 ns of mean insertion and +0.277 ns of setup, an inv_16 1.088 ns and +0.237 ns, a buf_16 1.198 ns and +0.174 ns.
The last change to the RTL (commit 64b4790) opens the controller's gates in reset too, for the gate-level runs (release notes), and moved the tree again, to 1.255 ns at the same root.
In the recorded run (commit 05cf0f2) sign-off reads the partition's port registers at a mean of 1.319 ns at slow with 0.122 ns of port skew, its clock pins at 124.0 ps of slew at typical (limit 150 ps, release 3.0 110.3 ps), and setup +0.247 ns at slow and hold +0.138 ns at fast.
The tree is 0.34 ns longer than release 3.0's (0.917 ns by the flow's report), and its skew is 0.166 ns against 0.187 ns; setup held, so no further change was made for it.

Top clock
---------

The top's leaf trees are built by the same builder from the top's free-running root, its datapath gate and the clk_mgmt mux.
On the partition of commit 3e9b3cc the datapath tree's root was a buf_2 into 73 fF, and its 180 registers came 0.13 ns later than release 3.0's, with the same sinks; the balancing then delayed the partitions behind them, and the block's registers arrived at 2.486 ns at slow, 0.165 ns after release 1.2's 2.321 ns.
Each leaf tree's root is now a buf_16 (commit 9a229e0), which put the top's registers at 2.324 ns.
With the partition of commit 2081b5b ``make clock-arrival`` read 2.351 ns at slow and 0.992 ns at fast.
In the recorded run (commit 05cf0f2) the top's 465 registers arrive at a mean of 2.287 ns at slow and 0.963 ns at fast, within 0.1 ns of release 1.2's, and the partitions' registers at 2.62 and 1.10 ns; over the block's 10,509 registers the insertion is 2.699 ns and the skew 0.566 ns at slow, 1.132 and 0.264 ns at fast (``make clock-report-top``), against 5.1 and 0.8 ns allowed.

Power of the idle test logic
----------------------------

Sign-off's power of the partition under the workload, on the layout of commit 9a229e0 (the controller of commit fcfc623, before the compares were isolated; sign-off's power check with ``--only``), split by ``scripts/power_breakdown.py``, against release 3.0's recorded run:

==============================  =============  ==============
figure, mW                      release 3.0    release 4.0
==============================  =============  ==============
``u_table_test``                \-             0.290
the three tables' own cells     3.56           3.86
``u_table_coeffs``              3.89           4.05
``u_tail``                      9.59           9.71
``u_table_refresh``             2.26           2.40
clock buffers                   3.39           3.56
partition                       50.54          51.70
==============================  =============  ==============

The controller's 0.27 mW of logic came from its compares, whose inputs are the capture registers that load at every edge in function.
The compares now take the capture words only with a test read (commit 3e9b3cc), so the logic that is idle outside a test stays still.
The rest of the rise, about 0.6 mW in the tail, the coefficients and the refresh, follows the denser placement and longer wires, not the test logic.
