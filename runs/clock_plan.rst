Partition clock tree plan
=========================

Release 4.1 builds the partition's clock tree to the plan of the specification (section Clocks, "Partition clock tree") in place of the router's tree builder, at release 4.0's RTL, pins, outline and function.
The figures below name the commit whose layout made them.
Tree stage figures are the flow's own estimates on the placed partition (``reports/cts_clocks.txt``); routed figures are extracted (``reports/final_clocks.txt`` and ``final_timing.txt``), which read the same as sign-off's clock latency to 0.001 ns wherever both were read.

Release 4.0's tree
------------------

On release 4.0's layout (commit 80cbd6e, ``make final-pair``) the builder made 573 buffers in 6 to 8 levels for 2,511 sinks, with 156.6 ps of skew by its own count, and reported that it reached a clock gate 604 ps before its last register (CTS-0927).
The tree's top was weak: the inv_8 root drove a single inv_4 over 111 fF, which drove six buf_16 through 148 fF with a 0.24 ns edge, 0.39 ns to the third level.
It reached the 71 coefficient words' gates at 0.83 to 0.89 ns at slow and built two levels below each, and reached ``u_table_test.u_gate`` (67 registers over 233 x 302 um) at 0.69 ns and built four levels below it.
Every other register was then balanced to those branches, at 1.27 ns, so the insertion was set by the deepest gated branch and moved with it.
Tried on the same placement, the builder with a root of buf_16 and only buffers, or with a skew bound of 0.3 ns, gave a mean of 1.00 to 1.22 ns at the tree stage, with its levels chosen afresh each time.

Building the plan
-----------------

Each step was judged at the tree stage on release 4.0's placement, then through routing.

==================================================================  ===============  =========  =================================
tree                                                                 mean, slow (ns)  skew (ns)  what it showed
==================================================================  ===============  =========  =================================
five levels (root, trunk, branch, tap, leaf), k-means leaves         1.062            0.51       leaf clusters up to 708 um wide
four levels, two roots at the pin, leaves grown from the edge        1.024            0.60       far branches 0.23 ns behind the root, 0.46 ns edges
same, inverters at the root and branch levels                        1.090            0.91       inverter inputs load the wires
same, roots at their loads' centroid                                 1.164            0.55       the pin's net becomes the long wire
four levels, upper nets on Metal4 and Metal5                         0.959            0.54       a quarter of Metal2's resistance
same, a gate's leaves beside the gate                                0.912            0.58       gate from 0.24 to 0.19 ns
==================================================================  ===============  =========  =================================

Routed, the plan read 0.948 ns at slow (commit 3a09d92) but only +0.084 ns of setup, with 0.64 ns of skew, because taps and branches grouped by equal counts spanned up to 860 um; grouping them within 150 and 400 um of their first member gave 0.950 ns, 0.43 ns of skew and +0.278 ns of setup (commit 898759e).
Sign-off's power check then read 53.80 mW for the partition (commit a5018c4, with buf_8 leaves), 2.4 mW above release 4.0 and 1.5 mW over the goal, 2.0 mW of it in the clock network (6.42 mW against 4.39 mW).
Release 4.0's builder had made its 451 leaves mostly of buf_1 and inv_2.
Leaves of buf_4 read 52.27 to 52.74 mW, leaves of buf_2 throughout failed the clock-pin slew at typical (259 ps, limit 150 ps) where a leaf drove from a gate to its registers, and leaves sized for their load read 51.68 mW with 89.6 ps of slew, so leaves and taps are now sized so.

The macro branches were the last fault.
Hung on the register tree's roots, their long wires loaded those roots, and on two of the three stability netlists a west bank found no lead within the window, since the west root's slots were taken by the other west banks.
They now hang on a root of their own, each is tuned a second time once all six stand (the first tuning of the echo banks had moved from 0.25 to 0.16 ns as the later branches loaded the same net), and a branch is legalised before its trials.

Placement
---------

The soft blockage over the south-west channel's rows (run record "Trial global route of the banked floorplan", section Release 4.1) is part of every layout below.

The plan's layout
-----------------

Commit 6bdc87c, ``make final-pair views-pair final-top views-top clock-report-top flat-timing clock-arrival macro-paths`` in the working checkout, against release 4.0's recorded run (commit 05cf0f2):

===================================================  ===================  ===================
figure                                               release 4.0          release 4.1
===================================================  ===================  ===================
partition mean insertion at slow, routed             1.319 ns             0.946 ns
partition skew at slow, routed                       0.199 ns             0.406 ns
partition setup at slow, hold at fast                +0.247, +0.138 ns    +0.399, +0.129 ns
tree cells (without the macro branches)              565                  481
macro leads at slow, routed                          0.112 to 0.448 ns    0.205 to 0.276 ns
worst ``B_DOUT`` read at slow                        0.792 ns (3e9b3cc)   0.850 ns
top registers' mean arrival, slow and fast           2.287, 0.963 ns      2.333, 0.992 ns
block skew and insertion at slow                     0.566, 2.699 ns      0.476, 2.580 ns
flat setup at slow, hold at fast, every mode         +0.363, +0.011 ns    +0.626, +0.136 ns
===================================================  ===================  ===================

The top's leaf trees balance against the partition's views as before.
Release 4.0's flat hold of +0.011 ns at fast was on the ``dec_sample3`` outputs, which the top's registers launch: the flat check counts the block's port budgets from the mean arrival over all 10,509 registers, and with the partitions' registers 0.14 ns after the top's at fast that mean lay about 0.13 ns after the launching registers, so the outputs' hold lost as much.
With the planned tree the partitions' registers arrive 0.07 ns after the top's at slow and 0.06 ns after at fast, and the flat hold is +0.136 ns in every mode.

Stability
---------

``make clock-stability`` builds the partition from the memory test units of commits 3e9b3cc and 6d2e491 and from release 4.0's, each in a folder of its own, and reads sign-off's clocks check on each (commit 8015b96, 3 min 55 s with three builds side by side):

===========  =============  ==============  =======================
netlist      tree stage     sign-off mean   root, depth
===========  =============  ==============  =======================
3e9b3cc      0.918 ns       0.957 ns        3 buf_16, 4 levels
6d2e491      0.921 ns       0.943 ns        3 buf_16, 4 levels
release 4.0  0.912 ns       0.946 ns        3 buf_16, 4 levels
===========  =============  ==============  =======================

The means spread by 0.015 ns (limit 0.05 ns).
Its bad case, ``make clock-stability-bad``, lays the same netlists out with release 4.0's placement and tree scripts, and read 1.204, 1.134 and 1.749 ns on commit a5018c4's common scripts, a spread of 0.614 ns, so it fails as it must.

Not run or not checked here
---------------------------

* The top's leaf trees are still the router's builder, and its result moves with the top's netlist: on the layout of commit 898759e with the soft blockage the top's registers arrived at 2.162 ns at slow, which failed ``make clock-arrival``, where the layouts above read 2.29 to 2.33 ns.
* The macro leads are tuned on placement estimates; routing moved them by up to 0.05 ns.
