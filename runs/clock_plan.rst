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

The recorded run of commit b874950 (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, sign-off's figures where sign-off gives them), against release 4.0's recorded run of commit 05cf0f2:

===================================================  ===================  ===================
figure                                               release 4.0          release 4.1
===================================================  ===================  ===================
partition mean insertion at slow, typical, fast      1.319, 0.829, 0.543  0.944, 0.623, 0.433
partition skew at slow, port skew                    0.199, 0.125 ns      0.395, 0.225 ns
partition clock-pin slew at typical                  124.0 ps             90.4 ps
partition setup at slow, hold at fast                +0.247, +0.138 ns    +0.354, +0.132 ns
tree cells (without the macro branches)              565                  481
top setup at slow, hold at fast                      +0.629, +0.110 ns    +0.637, +0.109 ns
top registers' mean arrival, slow and fast           2.287, 0.963 ns      2.347, 0.996 ns
block skew and insertion at slow                     0.566, 2.699 ns      0.442, 2.599 ns
flat setup at slow, hold at fast, every mode         +0.363, +0.011 ns    +0.641, +0.132 ns
===================================================  ===================  ===================

The top's leaf trees balance against the partition's views as before.
Release 4.0's flat hold of +0.011 ns at fast was on the ``dec_sample3`` outputs, which the top's registers launch: the flat check counts the block's port budgets from the mean arrival over all 10,509 registers, and with the partitions' registers 0.14 ns after the top's at fast that mean lay about 0.13 ns after the launching registers, so the outputs' hold lost as much.
With the planned tree the partitions' registers arrive 0.08 ns after the top's at slow and 0.06 ns after at fast, and the flat hold is +0.132 ns in every mode.

Macro paths
-----------

``make macro-paths`` at slow on the routed partition (commit b874950's layout), worst setup slack by pin group over the six banks, against release 4.0's (commit 3e9b3cc, the compare isolated):

================  ====================  ====================
pin group         release 4.0           release 4.1
================  ====================  ====================
``B_ADDR``        1.143                 1.477
``B_REN``         1.050                 0.975
``B_DOUT`` read   0.792                 0.859
================  ====================  ====================

The macros lead their capture registers by 0.219 to 0.249 ns at slow at the tree stage and by 0.214 to 0.270 ns on the routed partition.

Power
-----

Sign-off's power check on the routed layouts of the recorded run, under the workload at typical, split by ``scripts/power_breakdown.py`` (``make power-breakdown``), against release 4.0's recorded run:

=====================================  =============  =============
figure, mW                             release 4.0    release 4.1
=====================================  =============  =============
``ec_pair``                            51.44          51.36
of which clock buffers                 3.64           3.76
of which clock gates                   0.55           0.43
of which repair and hold buffers       2.04           1.97
of which flops                         14.77          14.73
of which other logic                   8.61           8.65
of which the table macros              21.83          21.83
``u_tail``                             9.70           9.61
``u_table_coeffs``                     4.03           3.98
``u_estimate``                         1.03           0.83
the top's own cells                    7.07           7.25
of which its clock buffers             1.21           1.30
of which its hold buffers              0.01           0.08
``greengage_ec``                       212.83         212.69
=====================================  =============  =============

The partition draws 0.08 mW less and the block 0.14 mW less, both within their goals of 52.3 and 215.8 mW, and power was not a lever of this release.
The partition's tree costs 0.12 mW more in its buffers than release 4.0's (481 cells against 565, but buf_16 roots and branches driving the long wires), and its gates 0.12 mW less, since each coefficient word's gate now drives its leaves over a few microns.
The first planned tree, with buf_8 leaves, drew 53.80 mW (section Building the plan); leaves sized for their load took that back.
The top's own cells draw 0.18 mW more, in the clock buffers and hold buffers of its rebalanced leaf trees.
Every figure is from routed, extracted layouts.

Stability
---------

``make clock-stability`` builds the partition from the memory test units of commits 3e9b3cc and 6d2e491 and from release 4.0's, each in a folder of its own, and reads sign-off's clocks check on each. In the recorded run of commit b874950:

===========  =============  ==============  =======================  ==============
netlist      tree stage     sign-off mean   root, depth              setup at slow
===========  =============  ==============  =======================  ==============
3e9b3cc      0.919 ns       0.968 ns        3 buf_16, 4 levels       +0.157 ns
6d2e491      0.923 ns       0.950 ns        3 buf_16, 4 levels       +0.239 ns
release 4.0  0.914 ns       0.944 ns        3 buf_16, 4 levels       +0.357 ns
===========  =============  ==============  =======================  ==============

The means spread by 0.025 ns (limit 0.05 ns), and every register of each stands four cells from the pin.
The tree stage's estimate lies 0.03 to 0.05 ns below sign-off's mean, the routed wires' share.
Its bad case, ``make clock-stability-bad``, lays the same netlists out with release 4.0's placement and tree scripts and must fail.
In the recorded run it could not build them: release 4.0's tree script met a probe of today's macro branches on a net that had gone, and the check stopped on the unread builds.
With that mended (commit 69733d4, whose layouts equal the record's), the bad case run in the recorded run's checkout read 1.230, 1.248 and 1.102 ns, a spread of 0.146 ns, and fails as it must.

Not run or not checked here
---------------------------

* The top's leaf trees are still the router's builder, and its result moves with the top's netlist: on the layout of commit 898759e with the soft blockage the top's registers arrived at 2.162 ns at slow, which failed ``make clock-arrival``, where the layouts above read 2.29 to 2.35 ns.
* The macro leads are tuned on placement estimates; routing moved them by up to 0.05 ns.
* The block view check fails on ``cfg_in_valid``'s hold at slow by 0.032 ns (limit 0.025 ns), as release 3.0's did (integration notes, section View check); release 4.0's layouts had passed it at 0.023 ns. The router's own delay for the sg13g2_a22oi_1 on that path was not read on release 4.1's layout.
* Placement keeps the memory test's gate groups spread (400 to 540 um); the plan hangs their gates a level higher instead, and no placement group was tried.
* The tree-stage figures of section Building the plan come from trial scripts on release 4.0's placement, not from commits.
