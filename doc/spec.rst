greengage-ec specification
==========================

greengage-ec is the echo and near-end crosstalk (NEXT) canceller of a 1000BASE-T PHY in IHP SG13G2 at 125 MHz.
It subtracts echo and NEXT estimates from the four receive pairs' ADC samples and hands cancelled samples to the decoder.
The block is one transmit-pair partition, ``ec_pair``, placed four times (``u_pair0`` to ``u_pair3`` for pairs A to D), and a top, ``greengage_ec``, that holds the shared datapath, the configuration registers and the reset and clock-stop controller.

Ports, packets and registers are in the interface description (doc/interface.rst).
This document fixes the numeric formats, the pipeline, clocks, resets, low-power idle (LPI) and the floorplan.

Numbers and units
-----------------

We count three units of amplitude.

========  ======================  ============================================
unit      value                   used by
========  ======================  ============================================
A         one ADC step            ``afe_sample*`` (10-bit two's complement)
A/4       output step             ``dec_sample*`` (12-bit), estimates at the boundary
u = A/64  echo table step         echo partial sums (16-bit)
v = A/16  NEXT table step         NEXT partial sums (10-bit)
========  ======================  ============================================

Symbols are 3-bit two's complement in -2..+2.
A code outside that range (3, -4, -3) is replaced by 0 at the symbol input register and sets the pair's sticky status bit.

Coefficients
~~~~~~~~~~~~

* Echo coefficient ``c`` of tap k (k = 0 .. 7+TAIL_TAPS): 20-bit signed, step u/16.
  The datapath uses ``ce = c[19:4]`` (16-bit, step u, the arithmetic shift floors).
* NEXT coefficient of victim v (v = 1..3) and tap k (k = 0..7): 14-bit signed, step v/16.
  The datapath uses ``cn = c[13:4]`` (10-bit, step v).

Every coefficient resets to 0.
Symmetric saturation is written ``satN(x)``, which clamps x to plus or minus (2^(N-1) - 1).

Table words
~~~~~~~~~~~

A table address a in 0..312 stands for the symbol window w_0..w_3 (w_0 newest) with w_k = digit_k(a) - 2, where digit_k is the k-th base-5 digit of a.
Address 312 is the all-zero window, whose words are always 0.

=====  ==============  ================================================================
table  bits            content
=====  ==============  ================================================================
0      [15:0]          P03 = sat16(sum over k=0..3 of ce_k * w_k)
0      [31:16]         P47 = sat16(sum over k=0..3 of ce_(4+k) * w_k)
1      [10v-1:10v-10]  N03(v) = sat10(sum over k=0..3 of cn_(v,k) * w_k), v = 1..3
1      [31:30]         0
2      [10v-1:10v-10]  N47(v) = sat10(sum over k=0..3 of cn_(v,4+k) * w_k)
2      [31:30]         0
=====  ==============  ================================================================

Table 0 is ``u_table_echo``, table 1 ``u_table_next_low`` and table 2 ``u_table_next_high``.
Each is held in two macros, a bank of 256 words and a bank of 64 words (section Table RAM wrapper).
The widest intermediate is the echo sum, 4 x 2 x 32768 = 262144, which fits 20 bits before saturation.
Saturation is symmetric so that the sign fold can negate every stored word exactly.

Fold
~~~~

The read window is the partition's symbol line y_0..y_3 (y_0 newest).
Its index is i = sum over k of (y_k + 2) * 5^k, in 0..624.
For i <= 312 the address is i and the sign is positive.
For i > 312 the address is 624 - i and the sign is negative, since that address holds the negated window.
The partial sums of the read are the stored fields, negated when the sign is negative.

Estimates
~~~~~~~~~

* Tail: T = sum over k = 8..7+TAIL_TAPS of ce_k * y_k. It is at most 56 x 65536 in magnitude and is kept in 24 bits without saturation.
* Echo estimate: E = sat14((P03 + P47' + T + 8) >>> 4), step A/4, where P47' is the P47 of the read four cycles earlier.
  The sum fits 24 bits (two table words and the tail).
* NEXT estimate into victim v: N(v) = (N03(v) + N47'(v) + 2) >>> 2, step A/4, in 10 bits. It cannot overflow (at most 256 in magnitude).
* Cancelled sample of pair q, at the top:
  z = 4 x_q - E_q - sum over v = 1..3 of N(v) of partition (q - v) mod 4, and ``dec_sample`` = z clamped to -2048..2047.
  z fits 15 bits.

Pipeline
--------

All latencies count from the cycle in which a value is on an input port to the cycle in which its result is at the subtractor or on an output port.

=====  =======================  =========================================================================================================
stage  where                    what
=====  =======================  =========================================================================================================
S0     top centre, free clock   symbol input register, illegal-code replacement, then d = 0..3 delay stages
S1     partition                symbol line y_0 .. y_(7+TAIL_TAPS)
S2     partition                fold, macro address and bank enables (captured by the macros' own input registers), bank bit, ready bit
S3     partition, macro pins    bank select and ``B_DOUT`` capture, sign, ready and bypass registers
S4     partition                bypass select, sign, zero if not ready, P47/N47 chains, tail, estimate registers
S5     top centre               four-estimate sum, subtract, saturate
S6     top east                 ``dec_sample`` output register
=====  =======================  =========================================================================================================

A symbol on the port in cycle t is in S0 in cycle t+1, on the partition's y_0 in cycle t+2+d, and its tap-0 estimate is at the subtractor in cycle t+5+d (at most 8).
A sample on the port in cycle u is in the west register in cycle u+1, after the sample delay s (0 or 1) at the subtractor in cycle u+1+s, and on ``dec_sample`` in cycle u+3+s (at most 4).
The two meet at the subtractor when the AFE's transmit-to-receive delay is 4+d-s cycles, which covers 3 to 7.
There is no stall, so every pair gives one cancelled sample per cycle.

Read timing in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let m be the cycle in which y_0..y_3 hold a window.

* Cycle m: fold and address. The read's ready bit is the first-pass flag as it stands in cycle m. The macro edge is the end of m, and it also registers the address's bank bit.
* Cycle m+1: the registered bank bit selects that bank's ``B_DOUT``, which is valid late in the cycle, and the word is captured at the end of m+1 with only the select in front of the register.
* Cycle m+2: bypass select, sign, zero if not ready. The P03 and N03 terms of this read, the P47 and N47 terms of the read of cycle m-4, and the tail term are added, and the estimate registers load at the end of m+2.
* The estimate is on the partition's outputs in cycle m+3.

The P47 and N47 chains are four registers each, loaded from S4 with the signed and ready-zeroed value.
The tail term used in cycle m+2 is sum over k of ce_k(m) * y_k(m): the products and sums of eight taps are registered at the end of m, the total at the end of m+1.

Refresh
~~~~~~~

The refresh counter runs 0, 1, .., 312, 0, .. one step per partition clock, from 0 after a partition reset and after a memory test's March (section Memory test).
In the cycle n in which the counter holds r, the three words of address r are computed from the coefficients as they stand in cycle n and registered at the end of n.
They are written through port A at the edge ending n+1.
A read whose macro edge is the write edge of the same address returns the new word: the wrapper compares the full 9-bit addresses in cycle n+1, registers the write data, and its output takes the registered data in place of the captured ``B_DOUT``.
A read at any later edge returns the new word from the macro.

The first-pass flag is set at the edge that writes address 312 for the first time after a partition reset or a memory test's start, so the first read marked ready has its macro edge one cycle later.
Reads before it carry a clear ready bit and contribute 0, including their P47 and N47 terms four cycles later.
A full refresh takes 313 cycles.

Once no table coefficient (echo taps 0 to 7 or a NEXT word) has loaded for 320 edges, every word of a pass equals the word written at its address one pass before, so the banks' write enables (``A_WEN``) are held low until the next load.
``A_MEN`` stays high, and with ``A_WEN`` and ``A_REN`` low the bank's port A does nothing at the edge (section Table RAM wrapper).
The quiet count restarts at every such load, at a partition reset and under a memory test's hold, so the first 320 edges after a reset or a March write every address.
The margin over 313 edges covers the two edges from the coefficients to the macro.
The write registers, the bypass and the first-pass flag run as before.

Adaptation
~~~~~~~~~~

Sign-error LMS adapts every coefficient.
The decoder's errors pass an east input register (E0, free clock), a centre register (E1, gated clock) and the partition's error register (E2), which holds the error valid bit and, for each of the four errors, sg = 0 when \|e\| <= dead_zone and the sign of e (+1 or -1) otherwise.
At the edge ending cycle n, when E2's valid bit is set and adaptation is enabled, each coefficient becomes

    c <- sat(c + sg * h_k(n) * 2^mu)

with sat at plus or minus (2^19 - 1) for echo and (2^13 - 1) for NEXT.
Echo taps use the pair's own error, NEXT victim v uses the error of pair (p+v) mod 4.
h_k(n) = y_0(n - L - k) is the symbol history delayed by the loop delay L (0..31).
It is built as a line of y_0 delayed by 1 to 31 cycles, from which L selects h_0 (y_0 itself for L = 0), and a shift register that gives h_1 onwards, so a change of L reaches h_k after k cycles.
With a decoder that returns the error of a cancelled sample D cycles after the sample is on ``dec_sample``, the right setting is L = 8 + D, for every d and s.
A configuration write to a coefficient at the same edge wins over the update.
During a memory test the top holds both LMS enables low (section Memory test).
Refresh and tail read the coefficient registers as they stand in the cycle, before that edge's update or write.

Clocks
------

========  =======  ====================================================================
clock     period   use
========  =======  ====================================================================
clk_sym   8 ns     symbol clock from the AFE; gated per partition and for the top's datapath
clk_mgmt  40 ns    management reference, asynchronous to clk_sym, always on
clk_scan  20 ns    scan shift and capture, from a test pad
========  =======  ====================================================================

``clk_sym`` enters at the west edge, passes the scan clock mux (``ec_clock_mux``) and a trunk to the centre, and splits into a free-running branch and five gated ones.
The free-running branch clocks the LPI controller, the configuration registers, the top's reset synchronizers and every input port register (west samples, north symbols and the S0 delay line, east errors).
One clock gate (``ec_clock_gate``, an sg13g2_slgcp_1) sits beside each partition's clock pin, and one feeds the top's gated datapath (sample delay, S5, S6, E1).
In ``shift`` and ``capture`` the muxes select ``clk_scan``, and the gates' test enable is ``scan_en``.

Insertion is at most 2.7 ns from a partition's clock pin and 5.1 ns from the port, which leaves 2.4 ns from the port to the partition pins.
Skew is at most 0.5 ns inside a partition and 0.8 ns over all registers of the block.
The top's own registers are delayed by the partitions' internal insertion, taken from their routed views, so that the two levels balance.
Inside a partition, each macro's clock pins get their own branch, built 0.2 to 0.3 ns ahead of the capture registers (see Timing budget).

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The partition's tree is built to a fixed plan by the layout's own script (``flow/common/clock_plan.tcl``), not by the router's tree builder.
Every register is four cells from the clock pin, and no branch is delayed to match another, so the insertion follows the die and the plan, not small changes of the netlist.
Release 4.0's builder balanced every register to its deepest gated branch: it reached the memory test's main gate 0.60 ns before that gate's last register and the coefficient words' gates at about 0.85 ns at slow, and its mean insertion moved between 0.96 and 1.26 ns with the netlist at one root cell.

==========  =============================  ======  ============================  ==========================================
level       cell                           count   drives                        placed
==========  =============================  ======  ============================  ==========================================
root        sg13g2_buf_16                  3       branches, memory test gates   beside the clock pin
macro root  sg13g2_buf_16                  1       the six macro branches        beside the clock pin
branch      sg13g2_buf_16                  15      taps, coefficient word gates  centroid of its loads
tap         sg13g2_buf_4 to _16 by load    38      leaves                        centroid of its leaves
leaf        sg13g2_buf_2 to _8 by load     420     at most 8 registers           centroid of its registers, or beside the gate
driver      sg13g2_buf_8                   4       a memory test gate's leaves   beside the gate
==========  =============================  ======  ============================  ==========================================

The counts are those of release 4.0's netlist, and they follow the netlist while the levels do not.
A free-running register hangs on a leaf, a tap, a branch and a root.
A coefficient word's register hangs on a leaf, the word's gate, a branch and a root, so the gate takes the place of a tap.
A register of the memory test hangs on a leaf, a driver, its gate and a root, so the gate and its driver take the places of a branch and a tap.
The memory test's gates hang one level higher because ``u_table_test.u_gate`` clocks 67 registers, which need more leaves than a gate may drive, and because placement spreads each of the three groups over 400 to 540 um (width plus height of their box), against at most about 170 um for a coefficient word.
Their drivers, not the sg13g2_slgcp_1, drive the long wires, and their registers arrive with the rest, so placement is not constrained for these groups.

The settings and their reasons:

* Cells. Buffers only: a gate must see the clock's own polarity, and an inverter's input loads the level above 2.5 times as much as a buffer of the same drive.
  The roots and branches drive up to about 1,000 um of wire to the west of the pin, so they are buf_16.
  Leaves and taps take the smallest size for their load at slow: a buf_2 up to 40 fF, a buf_4 up to 90 fF, a buf_8 above (taps buf_4 up to 90 fF, buf_8 up to 180 fF, buf_16 above).
  Up to 40 fF a buf_2 is as fast as a buf_4, loads the level above less and draws less, so most leaves are buf_2.
  Behind a gate the leaves stand beside the gate, so the gate drives three or four inputs over a few microns, which takes about 0.19 ns at slow against 0.24 ns for leaves at their registers.
* Roots. Three roots and the macro root share the pin's net, which stays short, and each root drives a third of the partition's branches.
  One root for each half put the far branches' inputs 0.23 ns behind its output, with 0.46 ns edges.
* Clusters. A leaf takes at most eight registers (the kit's fanout limit) within 50 um of its first register, a tap its leaves within 150 um and a branch its loads within 400 um.
  Clusters grow from the outermost sink inwards, so that a straggler joins its neighbours, not the last cluster.
* Layers. The nets above the leaves are routed on Metal4 and Metal5, whose resistance is a quarter of Metal2's; on the same netlist this took the tree stage's mean from 1.03 to 0.96 ns.
* Macro branches. Each macro's clock pins get a driver of their own, hung on the macro root and tuned to lead the capture registers by 0.2 to 0.3 ns at slow, as in release 3.0.
  Branches on one net load one another, so each is tuned again once all six stand, and the stage stops unless every lead lies in the window.
  The long wire to a macro always has a buf_4 or larger driver, either beside the macro root or the macro root itself, with a small buffer or a delay cell at the macro.

At slow the pin's net takes about 0.1 ns, a root 0.2 ns, a branch with its wire 0.2 to 0.45 ns, a tap or a gate 0.17 to 0.2 ns and a leaf 0.15 to 0.2 ns, so the mean insertion is expected at 0.9 to 1.0 ns at slow.
Skew is not bounded by the plan beyond what the equal depth gives: the registers near the pin arrive first and the coefficient words in the west last, about 0.4 ns apart at slow, within the 0.5 ns above.
The tree stage writes the plan's table, the gates with their registers' spans and the depth of every register to ``reports/cts_plan.txt``, and stops if a register is at another depth, a gate sees an inverted clock or a cell drives more than eight loads.

Coefficient clock gates
~~~~~~~~~~~~~~~~~~~~~~~

Each coefficient word has a clock gate of its own: ``ec_coef_word`` holds one ``ec_clock_gate`` and the word's register.
There are 71 a partition, for echo taps 0 to 7 and the 24 NEXT words in ``ec_table_coeffs`` and for tail taps 8 to 46 in ``ec_tail``, and they sit below the partition's own gate at the top, so a word loads only when both are open.
Their test enable is ``scan_en``.
A word's gate opens when any of these terms is set:

=============  ===========================================================================  ===================================================================
term           condition                                                                    reason
=============  ===========================================================================  ===================================================================
write          the word's write strobe                                                      a configuration write wins over the update at this edge
step           E2 valid, the LMS enable, sg of the word's error lane nonzero, h_k nonzero   the update adds a nonzero step
most negative  E2 valid, the LMS enable, the word at -2^19 (echo, tail) or -2^13 (NEXT)     sat() takes the word to -(2^19 - 1) or -(2^13 - 1) with a zero step
=============  ===========================================================================  ===================================================================

These are exactly the edges at which release 1.2's word loaded, so every word holds release 1.2's value at every edge.
The word loads the write data when its strobe is set, and the update otherwise, with no hold multiplexer.
Every input of an enable is a reset register, so no enable is unknown after a reset.
The strobes decode ``write_q`` and ``index_q`` of ``ec_coeff_access``, E2 valid and the error flags are registers of ``ec_lms_error``, h_0 is selected from the symbol line by the loop delay and h_1 onwards are history registers, and the LMS enables come straight from the top's configuration registers.

The LMS adders are isolated in the same terms.
The error lane's nonzero flag is taken only with E2 valid and the LMS enable, and a word with a zero step gets a direction of 0, so an idle word's adder inputs hold still.
Neither changes a loaded value, because a zero step added either way gives the word back.

Resets
------

Every reset port asserts asynchronously (active low) and is released through a synchronizer in its own domain.

=============  ==========================  =======================================================================
port           synchronizer                effect
=============  ==========================  =======================================================================
rst_mgmt_n     clk_mgmt, top               packet decoder and encoder idle, request dropped, response dropped
rst_sym_n      clk_sym free branch, top    configuration registers to defaults, LPI controller to RUN, every
                                           top clk_sym register cleared, and all four partitions as below
rst_pair_n[p]  inside partition p          partition p only: coefficients 0, refresh from 0, first-pass flag
                                           clear, every register cleared; table contents undefined
=============  ==========================  =======================================================================

Partition p's raw reset is ``rst_sym_n`` AND ``rst_pair_n[p]``.
Inside the partition it passes the two-flop synchronizer ``ec_reset_sync`` (asynchronous assertion, release at the second edge) and then two plain flops, whose output is the partition's reset.
Every partition register takes that reset, so a partition reset asserts and releases at a clock edge, and no register of the partition changes between edges.
This keeps a partition reset from reaching the top's S5, which samples the running pairs' estimates, in the middle of a cycle.
The partition's reset therefore falls just after the second partition clock edge that follows the fall of the raw reset, and rises just after the fourth edge that follows its rise, so partition registers load normally again from the fifth edge.
``pair_alive`` is a register that loads 1 and takes the partition reset, so it rises at that fifth edge.
The partition outputs ``pair_alive`` (0 while in reset) so that the top can refuse coefficient accesses.

The top's registers are cleared asynchronously by their synchronized reset.
The clk_mgmt side also synchronizes ``rst_sym_n`` with its own clock and retimes it once more, so that ``cfg_in_ready`` is low while either domain is in reset as the decoder sees it, and changes only at clk_mgmt edges (section Configuration crossing).

Every reset must be held low for at least 40 ns, one clk_mgmt period.
Each flop's reset pin needs far less, and no reset needs a clock edge while it is low, since every synchronizer asserts asynchronously.
The release then takes two edges of the synchronizer's clock, and four for a partition.
A partition whose clock is stopped in LPI quiet takes its reset at wake (see below).

Reset trees
~~~~~~~~~~~

Each synchronized reset reaches its flops through a buffer tree that is built at placement from the output of the synchronizer's scan-bypass mux, after scan stitching and before the first repair.
Every sink sits behind the same number of levels, and no driver takes more than the kit's fanout limit of 8.
The tree's buffers and nets are marked dont_touch, so the later repairs leave it as built and cannot chain buffers through it again.
Sinks are clustered by location, top-down: each buffer takes one cluster more than the fewest that can hold its sinks, up to its level's fanout, and the clusters are found by k-means with that capacity, seeded by bisection.
A branching buffer stands at the centroid of what it drives.
A level of fanout 1 is a repeater, placed on the line from its driver to its load, so that no wire of a tree is longer than about 570 um.
Where the first level below the root is a repeater, it stands beside the mux, because a long wire driven by the mux2_1 can be flipped by a switching neighbour.

.. list-table::
   :header-rows: 1

   * - tree (synchronizer)
     - sinks
     - levels from the root, cell and fanout
     - buffers
   * - ``ec_pair`` (``u_reset_sync``)
     - 2,390
     - buf_8 x1, buf_8 x1, buf_16 x8, buf_8 x1, buf_8 x8, buf_4 x8, buf_2 x8
     - 390
   * - top, clk_sym (``u_rst_sym``)
     - 437
     - buf_16 x8, buf_8 x1, buf_8 x1, buf_8 x8, buf_2 x8
     - 85
   * - top, clk_mgmt (``u_rst_mgmt``)
     - 66
     - buf_8 x2, buf_8 x6, buf_2 x8
     - 14
   * - top, clk_mgmt (``u_rst_sym_mgmt``)
     - 1
     - buf_2 x1
     - 1

The top's rows are read from the final reset tree report of release 4.3's top layout (``build/greengage_ec/reports/final_reset_tree.rpt``).

The levels follow from the sink counts and the die:

* Partition. With a fanout of 8, 8\ :sup:`3` = 512 < 2,390 <= 8\ :sup:`4`, so four branching levels are needed.
  The first branch (buf_16) stands at the centroid of all reset flops, some 770 um from the mux at the south edge, so two repeaters carry the reset there.
  Its six branches are up to 660 um long, and each gets a repeater halfway.
  Below them buf_8 and buf_4 drive up to eight buffers each over 300 and 230 um, and each buf_2 leaf drives up to eight reset pins (4.8 fF each) within about 110 um.
  At about 0.15 to 0.35 ns a level at slow, the expected insertion is 1.2 to 1.4 ns at slow and about 0.5 ns at fast.
* Top, clk_sym. The 437 flops lie in three groups: at the west edge, around the centre of the strip and at the east edge.
  8\ :sup:`2` = 64 < 437 <= 8\ :sup:`3`, so three branching levels are needed.
  The branches from the first buffer at the centroid run up to 1,700 um to the edge groups, and two repeater levels cut each into thirds.
  The expected insertion is 0.8 to 1.0 ns at slow.
* Top, clk_mgmt. The 66 flops of ``rst_mgmt_sync_n`` are more than 8 x 8, so one buf_8 drives two buf_8, which drive eleven buf_2 leaves.
  The mux behind ``u_rst_sym_mgmt`` drives one D pin, that of the retiming flop ``rst_sym_mgmt_n``, whose output reaches the decoder's logic and no reset pin (section Configuration crossing); its tree is one buffer.

Removal is the check that a faster tree tightens.
Its slack is the synchronizer's clock-to-output, the mux and the shortest path through the tree, less the clock skew between the synchronizer and the sink, the hold uncertainty and the removal time.
At fast everything but the tree comes to about +0.2 ns in the partition, so the margin is the tree's shortest path.
With every sink behind all seven levels that path is 0.46 ns, which leaves about 0.66 ns of removal slack.
A tree that is shallower towards the near sinks gives that margin back, and with no tree at all only about 0.2 ns would be left.
The top's trees are shallower, so their removal slack at fast is smaller, about 0.5 ns for clk_sym and 0.35 ns for clk_mgmt.

The configuration registers live in clk_sym only.
The held address, data and response registers of the crossing have no reset, so a transfer in flight at a one-sided reset either completes exactly or is not performed, and is never performed with reset values (see the interface description).

LPI quiet and wake
------------------

The controller (``ec_clock_ctrl``, free clock) has three states: RUN, DRAIN and QUIET, with a drain counter k.
In each cycle t, with L the loop delay:

* accept(t) = wake(t) or (state is RUN and not quiet(t)).
  A symbol and a sample on the ports in cycle t are taken only if accept(t); otherwise S0 takes 0 and the sample is marked invalid.
  The west register loads the sample in every cycle and only its valid bit follows accept, so ``dec_sample`` carries computed values while it is invalid.
* The gate enables for cycle t are (state is not QUIET), decoded from the state register, so the edge that ends cycle t is a gated edge exactly when the state in t is not QUIET.
* The history clear is (state is DRAIN and k = 0). The edge that ends that cycle is the closing edge.

At the edge that ends cycle t:

* with wake(t) the state becomes RUN, from any state;
* otherwise, in RUN with quiet(t), the state becomes DRAIN with k = L + 4;
* otherwise, in DRAIN with k = 0, it becomes QUIET, and in DRAIN with k > 0, k counts down;
* quiet(t) outside RUN, and wake(t) in RUN, change nothing.

The drain is L + 5 cycles long.
The last valid sample is the one before the quiet request, so its error reaches E2 and is applied within the drain for any decoder latency that L matches.
Refresh and LMS run through the drain.
The drain is also longer than a coefficient access, which is refused outside RUN, so no access is left in flight when the gates close.

At the closing edge every symbol history of the partitions is cleared to zero symbols, because the line is silent in quiet: the S1 line, the loop-delay line and the LMS history, the ready bits of reads in flight, the P47 and N47 chains, the tail pipeline, the estimate registers and E2's valid bit.
Coefficients, tables, the first-pass flag and the refresh position are kept.
E1 is not cleared, so the error it holds reaches E2 at the first gated edge after wake.

Wake is honoured in every state.
During a drain it cancels the stop.
In the closing cycle the clear still happens, and the gates open again in the next cycle, so they are closed for no cycle.
In QUIET the registered wake opens every gate for the next cycle.
In each case the symbol and sample presented with wake are accepted and the free-running S0 hands the symbol to the first gated edge, so no symbol is lost.
The first valid ``dec_sample`` follows wake by 3+s cycles, at most 4.

A partition reset that starts and ends in quiet is taken at wake: the partition's synchronizer holds it until its clock runs again.
That partition's table terms are then zero until its first refresh pass completes. Its tail term follows the tail coefficients, which are 0 after the reset until LMS or a configuration write changes them.

Partition units
---------------

====================  ============================================================================================
unit                  function
====================  ============================================================================================
ec_table_ram          a bank of 256 words and a bank of 64 words (section Table RAM wrapper): port A writes, port B
                      reads, the memory test's select, one driven enable a port and bank, bank bit register and
                      select, same-address bypass
ec_table_refresh      refresh counter and digit window, word computation, write registers, first-pass flag, hold
                      for the memory test
ec_table_test         memory test of the three tables: March C-, compare, fail bits, first-fail record, refill
                      and LMS hold span (section Memory test)
ec_table_read         fold, S3 capture, bypass select, sign, ready bits, P47 and N47 chains
ec_table_coeffs       echo taps 0-7 and NEXT taps, with their LMS
ec_tail               echo taps 8 .. 7+TAIL_TAPS: coefficients, products, pipelined tree, LMS
ec_lms_error          E2 (dead zone and sign), the loop-delay line and the LMS history
ec_estimate           estimate sums, rounding, saturation and output registers
ec_coeff_access       one coefficient read or write at a time for the configuration path
ec_reset_sync         two-flop reset synchronizer with scan bypass
====================  ============================================================================================

The partition's boundary:

====================  ===  =====  ==============================================================
port                  dir  width  meaning
====================  ===  =====  ==============================================================
clk                   in   1      gated clk_sym in ``func``, clk_scan in ``shift`` and ``capture``
rst_n                 in   1      raw partition reset, ``rst_sym_n`` AND ``rst_pair_n[p]``
scan_mode             in   1      reset bypass
scan_en               in   1      shift enable
scan_in               in   2      chain inputs
scan_out              out  2      chain outputs (tied low in the RTL)
hist_clear            in   1      closing cycle: clear the histories at the end of it
symbol                in   3      the pair's symbol after S0 and the delay d
error_valid           in   1      E1 valid
error_own             in   8      E1 error of pair p
error_v1..3           in   8      E1 errors of pairs p+1, p+2, p+3 (mod 4)
echo_lms_enable       in   1      CONTROL[0], held low during a memory test
next_lms_enable       in   1      CONTROL[1], held low during a memory test
mu_echo, mu_next      in   3      ADAPT steps
dead_zone             in   7      ADAPT dead zone
loop_delay            in   5      DELAY loop delay L
coef_req              in   1      coefficient access in this cycle
coef_write            in   1      write (1) or read (0)
coef_index            in   7      coefficient index as in the interface description
coef_wdata            in   20     write data ([13:0] for NEXT)
coef_rdata            out  20     read data, sign-extended, valid two cycles after the request
est_echo              out  14     echo estimate, step A/4
est_next1..3          out  10     NEXT estimates into pairs p+1, p+2, p+3, step A/4
pair_ready            out  1      first refresh pass done since reset or since a memory test's start
pair_alive            out  1      the partition is out of reset
memtest_start         in   1      start the memory test, one cycle
memtest_inject        in   1      injection on
memtest_inject_bank   in   3      injection bank, 2t + b
memtest_inject_code   in   9      injection code
memtest_inject_bit    in   5      injection bit
memtest_busy          out  1      memory test running
memtest_done          out  1      memory test done since the last start
memtest_fail          out  6      fail of table t, bank b at bit 2t + b
====================  ===  =====  ==============================================================

Every output is a register cleared by the partition's own reset.
An index with no coefficient ignores writes and reads 0, but for indices 120 and 121, which read the memory test's first-fail record (section Memory test).
The top answers every other such index with ADDRESS before it reaches the partition.

``TAIL_TAPS`` is a package constant in 8..56 (planned 40), with no parameter override at instantiation.
The first synthesis gave 28,760, 29,050 and 29,643 cells for 38, 39 and 40 taps, so we set it to 39, which brings the partition nearest the planned 29,000 cells.
The echo span is then 47 symbols.

Table RAM wrapper
~~~~~~~~~~~~~~~~~

Each ``ec_table_ram`` holds its table's 313 words of 32 bits in two macros, a bank of 256 words and a bank of 64 words, and bit 8 of an address (the code) selects the bank.
Port A of each bank writes and port B reads.
Up to release 2.1 a table was one RM_IHPSG13_2P_512x32_c2_bm_bist, addressed by the whole code.

============  ===============================  ===============  =========================
codes         macro                            instance         bank address
============  ===============================  ===============  =========================
0 to 255      RM_IHPSG13_2P_256x32_c2_bm_bist  ``u_bank_low``   code bits 7..0
256 to 312    RM_IHPSG13_2P_64x32_c2           ``u_bank_high``  code bits 5..0, 0 to 56
============  ===============================  ===============  =========================

Codes 313 to 511 never reach a wrapper from the function, because the fold's output and the refresh address are both at most 312.
The memory test also uses codes 313 to 319, words 57 to 63 of the 64-word bank, and no code above 319 (section Memory test).
The 64-word bank therefore decodes bits 5..0 alone.
The proof of the wrapper's equivalence with release 2.1's (``make prove-table-banks``, with its bad cases in ``make prove-table-banks-bad``) assumes the function's bound, which rests on a proof of the fold's output and on the refresh digit proof.

Each port of a bank has one driven enable.
``B_REN`` and ``A_WEN`` come from the bank decode, and the other enables are tied.
Outside the memory test port A writes when ``write_valid`` is set with ``write_skip`` clear, at the refresh's address, and port B reads at every edge, at the fold's address.
During the March the test's select hands both ports to the controller ahead of the decode (section Memory test).

=========  ======================================  ======================================
pin        ``u_bank_low``                          ``u_bank_high``
=========  ======================================  ======================================
``A_MEN``  1                                       1
``A_WEN``  port A write, port A address bit 8 low  port A write, port A address bit 8 high
``A_REN``  0                                       0
``B_MEN``  1                                       1
``B_WEN``  0                                       0
``B_REN``  port B read, port B address bit 8 low   port B read, port B address bit 8 high
=========  ======================================  ======================================

With ``MEN`` high and ``REN`` and ``WEN`` low a port does nothing at the edge, and the kit's Liberty prices that edge at 0 pJ.
An idle bank's read port and a skipped write are therefore priced as no access.
We drive one pin a port, not ``MEN`` and ``REN`` (or ``WEN``) from one decode, because a power check that takes ``MEN``, ``WEN`` and ``REN`` as independent would price a read driven on two pins by one decode at the square of its share.

The bank bit of the read address is registered at the edge that launches the read (``read_bank_q``), and it selects that bank's ``B_DOUT`` in front of the capture register.
Outside the memory test the idle bank's ``B_DOUT`` is never selected.
At a March edge without a read both enables are low, the 256-word bank's output is selected, and the capture register loads a word that nothing uses.
The write skip and the same-address bypass are unchanged from release 2.1.
The bypass compares the full 9-bit addresses, so a write to one bank never replaces a read of the other bank at the same bank address.

The 256-word bank's BIST inputs are tied inactive and its bit masks (``A_BM``, ``B_BM``) to all ones, as the 512x32 macro's were (section Memory test gives the reason).
``A_DLY`` and ``B_DLY`` of both banks are tied to 1.
The 64-word macro has neither BIST nor bit-mask pins.
``B_DIN`` is tied to 0 and ``A_DOUT`` is left open on both banks.

Memory test
-----------

Each partition tests its own three tables with ``ec_table_test``, a March C- controller that runs the echo, NEXT low and NEXT high tables in parallel, one code at a time in each.
The host starts it for any set of partitions through MEMTEST, and reads the outcome in MEMSTATUS, MEMFAIL and the first-fail record (interface description, sections Registers and Where requests meet).
A test takes 6,719 + L partition edges from its start edge, about 54 us, and its last pass leaves the tables as the refresh would.
The 24 banks of the block are tested by four controllers at once when one MEMTEST write starts all four partitions.

Path to the banks
~~~~~~~~~~~~~~~~~

The controller reaches the banks through the wrappers' functional ports, writing on port A and reading on port B, as the refresh and the fold do.
A 2:1 select in ``ec_table_ram`` hands port A's address, data and write and port B's address and read to the controller while its ``march`` output is high.
The select sits ahead of the bank decode, so each port keeps one driven enable a bank (section Table RAM wrapper), and a port that the controller leaves idle at an edge does nothing there.

The macros' BIST inputs stay tied.
Each port of the 256-word bank has 77 BIST pins, its own clock pin among them, so a test through them would add a second clock pin on every port and about 150 nets to every stack.
The 64-word bank has no BIST pins, so its half of a table needs the functional path in any case, and the pin channel between the banks is already full with the outer bank's own nets (section Floorplan).
The functional path adds no net at a macro, and the nets that the test checks are the wrappers' own nets to the macro pins, which the function uses.

Codes and bits
~~~~~~~~~~~~~~

A test covers codes 0 to 319 of every table.
Codes 0 to 255 are the 256-word bank and codes 256 to 319 are words 0 to 63 of the 64-word bank, so words 57 to 63, which the function never uses, are tested like the rest.
The two banks of a table cannot be tested in parallel, because a wrapper has one address a port and one capture register behind its bank select.
Each table is therefore tested as one memory of 320 words.

The echo banks are tested in all 32 bits.
The NEXT wrappers are 30 bits wide, so the test writes and compares bits 29:0 of the NEXT banks (four a partition, 16 in the block), and their bits 31:30 are written 0 and never read.
Testing them would need their two data inputs driven and their two data outputs read, which adds four nets to each outer NEXT bank's pin channel, and that channel is full.
A fault in bits 31:30 of a NEXT bank is not found by the test, and it cannot reach an estimate, since the function never reads those bits either.

March
~~~~~

The controller runs March C- twice, first over the solid background (0 = 0x00000000, 1 = 0xFFFFFFFF) and then over the checkerboard (0 = 0x55555555, 1 = 0xAAAAAAAA), with bits 29:0 of these words in the NEXT tables.
The checkerboard alternates the bits of a word, odd bits against even ones.
The start edge E is the partition edge at which busy rises, and every element walks the 320 codes in its order.

=======  ==========  ==========  =====  =============================
element  order       operations  edges  edges after E, solid
=======  ==========  ==========  =====  =============================
0        ascending   w0          320    1 to 320
1        ascending   r0, w1      640    321 to 960
2        ascending   r1, w0      640    961 to 1,600
3        descending  r0, w1      640    1,601 to 2,240
4        descending  r1, w0      640    2,241 to 2,880
5        ascending   r0          320    2,881 to 3,200
=======  ==========  ==========  =====  =============================

The checkerboard runs the same elements 3,200 edges later, at E + 3,201 to E + 6,400.
Elements 0 and 5 take one edge a code.
Elements 1 to 4 read a code at one edge and write it at the next, so no edge carries both a read and a write, and every read comes at a later edge than the write of the code before it.
That gives 10 x 320 = 3,200 edges a background and 6,400 for both.
``march`` falls at E + 6,400, the edge of the last read.

Compare and results
~~~~~~~~~~~~~~~~~~~

The word read at edge R is in the capture register from R + 1 and is compared in the cycle that follows.
The compare point is the capture register, after the bank select and ahead of the bypass and the sign, so the bypass cannot hide a fault.
Each read's code, expected value, element and background follow it through two registers to the compare.

A mismatch in table t (0 echo, 1 NEXT low, 2 NEXT high) at code c sets fail bit 2t + b at R + 2, where the bank b is c[8].
The fail bits collect every mismatch of the test.
The first mismatch also loads the first-fail record with the code, the bank 2t + b of the lowest failing table, that table's lowest failing bit, and the element and background of the read.
Later mismatches leave the record as it is.
The record is read through the coefficient read path at indices 120 and 121, and MEMFAIL gathers the fail bits of all four partitions (interface description, section Registers).

Injection gives a fault at a chosen place, so that the compare, the fail bits and the record can be checked on sound tables.
While it is on, the expected bit ``inject_bit`` of table ``inject_bank[2:1]`` is inverted at every read of code ``inject_code`` whose bank bit c[8] equals ``inject_bank[0]``.
The injection is applied at the compare, so a setting written at edge W meets every read issued from W on.
Bank values 6 and 7 name no table, an injection whose bank bit differs from bit 8 of its code or whose code is above 319 meets no read, and bits 30 and 31 of a NEXT table cannot be injected, so each of these changes nothing.
The injection fields are registered in the partition at every edge while the controller's clock gate is open, from E to the edge at which done rises, so a setting written during a test applies from the partition's next edge.
On sound tables an injection set with the start fails at the ten reads of its code, sets the one fail bit 2t + b, and leaves a record of the injected code, bank and bit with element 1 and the solid background.

Refresh and refill
~~~~~~~~~~~~~~~~~~

The March overwrites every word, so from the start edge on no table word may reach an estimate until the tables have been written again.
At E the refresh restarts as after a partition reset, with its address and digits at 0, ``write_valid`` clear, the write skip's quiet count at 0 and the first-pass flag clear.
It is held there at every edge at which ``restart`` or ``march`` is high.
The coefficients are kept, and a coefficient written during the test reaches the tables in the refill.
The read issued at E already carries a clear ready bit, because ``restart`` masks the first-pass input of ``ec_table_read``, so every read from E on contributes 0 (section Read timing in the partition).
The pair's ready bit in STATUS follows the first-pass flag and reads 0 from E.

After the March the refresh leaves its hold at address 0.
``write_valid`` rises at E + 6,401, and the refill writes codes 0 to 312 at the edges E + 6,402 to E + 6,714.
The quiet count starts from 0, so no write of the refill is skipped.
The first-pass flag is set only by the refill's write of 312, at F = E + 6,714, and the first read marked ready has its macro edge at F + 1.

LMS hold
~~~~~~~~

During a test the partition's estimates carry its tail term alone, and its NEXT estimates reach the other three pairs, so the errors of all four pairs miss that partition's table terms.
The top therefore holds the LMS of every partition while any partition is under test.
The hold register ``lms_hold_q`` stands beside CONTROL in ``ec_cfg_regs`` and loads the OR of the four MEMSTATUS busy bits at every edge.
The echo and NEXT enables at the partition pins are CONTROL's bits AND NOT ``lms_hold_q``, a register through one gate, and CONTROL still reads back what was written.
The hold is applied on the top's side of ``next_lms_enable`` because that pin starts the partition's worst setup path, which a gate inside the partition would lengthen.

Inside the partition busy stays high for L + 5 edges after the refill has set the first-pass flag, with L as it stands in the cycle that starts at F.
The last read whose estimate misses a table term is the read at F + 4, since its P47 and N47 terms come from the read at F, the last without its ready bit.
With L matched to the decoder, that read's error meets the LMS at F + L + 4, and busy falls and done rises at F + L + 5.
At the top the hold register rises at the edge after the MEMTEST write and falls two edges after the last partition's busy, so the LMS is held at every edge from E to that partition's F + L + 7.
Updates from errors of samples estimated before E, which arrive in the first L edges of the hold, are dropped with the rest.

Clock, scan and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start pin's register runs on the partition clock, and ``restart`` is that register AND NOT busy, so a start pulse that meets a running test is ignored.
The rest of the controller runs on its own ``ec_clock_gate`` below the partition's gate, open while the start register or busy is high, that is from the start edge to the edge at which done rises.
Its test enable is ``scan_en``, as for the coefficient gates.
Every register of the controller is a scan register, as in the rest of the partition.
Scan mode does not run the March, which starts only from a MEMTEST write in the functional mode.

The top takes a start only for partitions that are out of reset and idle, with the LPI controller in RUN (interface description, section Registers).
A test then meets the modes as follows:

* LPI quiet during a test stops the partition clock whole, with the controller. The test runs on through the drain, resumes at wake and ends with the result of an uninterrupted test. The tables keep their words while the clock is stopped, and MEMSTATUS shows the partition busy throughout.
* A partition reset abandons the test. Busy, done, the fail bits and the record clear, and the tables are undefined, as after any partition reset, until the refresh's first pass has written them.
* ``rst_sym_n`` resets the top and all four partitions, and every test with them.
* ``rst_mgmt_n`` alone does not touch a running test.

Test time
~~~~~~~~~

The time of a test follows from the RTL of ``ec_cfg_regs`` and ``ec_table_test``, counted in clk_sym edges from the top edge T0 that takes the MEMTEST write.

==================================================================  =====  ==============
step                                                                edges  ends at
==================================================================  =====  ==============
the top's MEMTEST register, then the partition's start register     2      E = T0 + 2
March, 10 x 320 edges a background, two backgrounds                 6,400  E + 6,400
refill, 313 writes and the write register ahead of them             314    F = E + 6,714
LMS hold span after the first-pass flag, done rises                 L + 5  E + 6,719 + L
the top's register of the partition's done, MEMSTATUS shows done    1      T0 + 6,722 + L
==================================================================  =====  ==============

A test therefore takes 6,719 + L edges from the partition's start edge, and MEMSTATUS shows done 6,722 + L edges after T0.
At the largest loop delay (L = 31) that is 6,753 edges, 54.0 us at 125 MHz.
The testbench reports the time from the MEMTEST write's start edge to the last started partition's done as FIGURE memtest_cycles, and the top's locked limits bound it at 8,000 edges.
The ``memtest_inject`` run, at the largest loop delay (L = 31), reads 6,752 edges (sign-off's bench check of commit 25f8bfe).

Top units
---------

================  ===============================================================================================
unit              function
================  ===============================================================================================
ec_sample_align   west input registers (free clock) and the per-pair sample delay (gated)
ec_symbol_dist    symbol input registers, illegal-code replacement, delay of 0..3, distribution to the partitions
ec_error_dist     E0 at the east edge, E1 at the centre, rotated distribution
ec_cancel         S5 at the centre and S6 at the east edge, with the valid pipeline
ec_cfg_packet     clk_mgmt: packet decoder and encoder, request held for the crossing
ec_cfg_regs       clk_sym free clock: registers, coefficient access, memory test start and results, LMS hold,
                  the crossing's clk_sym side
ec_clock_ctrl     LPI controller, gate enables, history clear
ec_clock_gate     wrapper of sg13g2_slgcp_1
ec_clock_mux      scan clock select
ec_sync           two-flop synchronizer
================  ===============================================================================================

Configuration crossing
----------------------

Configuration requests cross from clk_mgmt to clk_sym as held data qualified by a four-phase request and acknowledge, each synchronized by two flops (``ec_sync``).

The clk_mgmt side (``ec_cfg_packet``) has four states.

* COLLECT: ``cfg_in_ready`` is high while both the clk_mgmt reset and its own view of ``rst_sym_n`` are released.
  At the edge that takes a request's last byte, the held header, address and data load and req rises.
* WAIT: ``cfg_in_ready`` is low. At the first edge at which the synchronized ack is high and the clk_mgmt view of ``rst_sym_n`` is released, the clk_sym side's held status and read data are copied into the encoder and req falls.
  The second condition keeps an acknowledge that a ``rst_sym_n`` has already cleared, but that still stands in the synchronizer once the view has fallen, from being taken, so that the request is taken up again after the reset.
* SEND: ``cfg_out_valid`` is high with the response's bytes in order, one per accepting edge.
* DONE: after the last response byte, the decoder waits for the synchronized ack to be low, then returns to COLLECT.

``rst_mgmt_n`` puts the decoder in DONE with its ack synchronizer set, so it never pairs an old acknowledge with a new request.
Its view of ``rst_sym_n`` is an ``ec_reset_sync`` on clk_mgmt followed by one retiming flop without reset, ``rst_sym_mgmt_n``.
The decoder uses the view as logic, in ``cfg_in_ready`` and in the load enables of its registers, never on reset pins, so the view must change only at clk_mgmt edges: an assertion between edges would let each register take the old or the new value at the next edge, bit by bit.
The view falls at the first clk_mgmt edge after ``rst_sym_n`` falls, or at the second where the fall meets the first edge's setup window and the flop settles to the old value, and it rises at the third clk_mgmt edge after ``rst_sym_n`` rises.
``cfg_in_ready`` falls and rises with it, and, like every output of the decoder, changes only at rising clk_mgmt edges or at once when ``rst_mgmt_n`` falls.

Up to the edge at which the view falls, the decoder may still take an acknowledge that the clk_sym side raised before the reset.
That response is the access's own, since the held status and read data have no reset, and the reset then returns the registers to their reset values as it would after any completed access.
Otherwise the request is taken up again after the release, as below.
One retiming flop, not two, keeps these apart: the clk_sym side samples req again no sooner than the third clk_sym edge after the release, at least 56 ns after the fall (a 40 ns reset and two 8 ns periods), while the view falls at most one clk_mgmt period after the assertion reaches the synchronizer, which the SDC bounds to 8 ns.
req is therefore low before the clk_sym side can sample it high again, and no request is performed twice; a second flop would put the last acknowledge 40 ns later, past that point.
The flop has the rest of its clk_mgmt period to settle before any register reads it.

The clk_sym side (``ec_cfg_regs``, free clock) starts an access in a cycle c in which its synchronized req is high, ack is low and no access is running.

* A register access, an ADDRESS answer and a REFUSED answer at the start are done at the end of c: the register is written or read, the held status and read data load, and ack rises.
* A coefficient access drives the partition request in cycle a = c+1, captures the read data at the end of a+2, and then loads the held status and data and raises ack.
  It is refused at the start if the controller is not in RUN or the partition's ``pair_alive`` is low in c, and answered REFUSED at the end if ``pair_alive`` is low in any of a, a+1, a+2.
* ack falls at the end of the first cycle in which the synchronized req is low.

The refused-seen flag, STATUS[14], is a register of ``ec_cfg_regs`` on ``rst_sym_n`` alone.
It is set at the edge that loads REFUSED into the held status, at the start of an access or at its end, and it is cleared at the end of c by a STATUS write with data bit 14 high.
Where both fall on one edge the set wins, but one transfer at a time keeps them apart.
The set term is the load enable of the held status together with the REFUSED value, never a change of the held status, because that register has no reset and may read REFUSED already after ``rst_sym_n``.

A request held across ``rst_sym_n`` alone starts again once the top's reset synchronizer and then the request synchronizer have released, so c is the cycle after the fourth clk_sym edge from the release.
The target partition's ``pair_alive`` rises at the fifth edge of its own synchronizer, which takes the same raw reset through the AND gate (section Resets).
In simulation both synchronizers see the release at the same edge, ``pair_alive`` is still low in c, and a coefficient access is refused at the start.
The two synchronizers may also resolve the release one edge apart, because the partition's clock and reset paths differ from the top's by up to the 0.8 ns skew and the gate's delay.
With the partition one edge ahead, ``pair_alive`` is high in c and the access is performed and answered OK.
STATUS[14] is set in the first case and stays clear in the second.
There is no margin between these, so the interface allows both outcomes, and ``make replay-rtl`` and ``make replay-top`` produce each of them.

Metal-only ECO
--------------

Release 1.2 changes the top in metal alone, on the spare cells that release 1.1 placed (section Spare cells).
No cell is added, removed, moved or resized, and the grid and the routing over the partitions on TopMetal1 and TopMetal2 stay as they are, so the change is made with wires and vias on Metal1 to Metal5.
``ec_pair`` is not changed.
The change is confined to ``ec_cfg_regs``:

* ID carries a metal revision field (the interface description's Registers table defines ID).
* STATUS[14] is the refused-seen flag (section Configuration crossing).

Its logic is one register with reset, the set and clear terms, and the STATUS read multiplexer's new bit.

Scan
----

Full scan uses sg13g2_sdfrbpq_1 wherever Q_N is unused.
There are eight chains at the block ports, two through each partition (partition ports ``scan_in[1:0]`` and ``scan_out[1:0]``), each with a segment in the top.
Scan flops are swapped in after the floorplan and stitched by location after the first global placement.
Two test modes are timed beside ``func``.

=========  ===========  =========  ==================================================================
mode       scan_mode    scan_en    registers
=========  ===========  =========  ==================================================================
shift      1            1          every scan flop loads its chain predecessor, the gates are held open
capture    1            0          every flop loads its functional D, the gates follow the LPI controller
=========  ===========  =========  ==================================================================

In both the clock muxes select ``clk_scan`` and every synchronized reset is bypassed by its raw port (``scan_mode`` selects).
In capture the registers of clk_mgmt and clk_sym therefore share one clock, and the configuration crossing's request, acknowledge and held words are paths of that clock, with setup and hold checked like any other.
Lockup latches (sg13g2_dllrq_1) sit where a chain leaves one clock tree for another, and no chain ends on a synchronizer's first stage.
Scan ports are declared in the RTL and the outputs are tied low there.

Resets in scan
~~~~~~~~~~~~~~

With ``scan_mode`` high the reset ports reach the flops' reset pins directly, so in shift and capture they are inputs of clk_scan, driven by the tester like every other input.
The tester changes a reset port only in the first 5.0 ns after a rising clk_scan edge, counted from the clock's mean arrival at the block's registers as every port budget is.
The window holds the tester's edge placement and the skew between its channels, so the reset ports may change anywhere in it and in any order.

* In shift every reset is held high for the whole load and unload.
* In capture a reset may be asserted in one cycle's window and released in a later one.
  A release then lies at least 15 ns ahead of the next rising edge (recovery), and after the edge that opens its window (removal), which the reset tree's own delay covers.

==================================================  =========  ====================================================
port                                                level      window after the rising clk_scan edge
==================================================  =========  ====================================================
``rst_sym_n``, ``rst_mgmt_n``, ``rst_pair_n[3:0]``  top        0 to 5.0 ns
``rst_n``                                           partition  0 to 8.0 ns, the top's window and up to 3.0 ns from
                                                               the ports through the AND gate and the channel wire
==================================================  =========  ====================================================

The partition's window takes no credit at its lower end for the top's path, which at both corners is longer than the lag of the partition's registers behind the top's reference register.
Recovery and removal are timed from these windows on every reset pin, at slow and fast, in shift and in capture.

Floorplan
---------

The outline is a 3:2 rectangle at 66% utilization, fixed at RTL freeze from the measured cell area.
The partitions stand in the corners: ``u_pair0`` R0 (north-west), ``u_pair1`` MY (north-east), ``u_pair2`` MX (south-west), ``u_pair3`` R180 (south-east).
Their width is a multiple of 0.48 um and their height a multiple of 3.78 um, and they are placed on those grids, so that the mirrored copies' pins land on the top's tracks.
The top's logic is a central strip running west to east in the data's own direction, with samples entering at its west end and cancelled samples leaving at its east end.
Channels of at most 30 um between the north and south pairs of partitions carry the north and south ports to the strip, and hold only wires and repeaters.

In the partition's R0 frame each table is a stack of its two banks, which have one width.
The 256-word bank is the inner one, with its pins facing the logic, and the 64-word bank stands outside it on the partition's edge, with its pins facing the inner bank's back across a pin channel.
Two stacks stand side by side on the north edge in R0, so that every pin faces south, and the third stands at the south-west corner, mirrored (MX) so that its pins face north.
None is rotated.
Echo sits north-east, nearest the estimate pins.
The two NEXT tables stand west, one above the other with their inner banks' pin edges facing, so that their halves of each NEXT sum meet between them.
The read capture registers and their bank selects sit along the inner banks' pin edges, and logic fills the rest.
Partition pins all sit on the strip-facing (south) edge, with estimate outputs and symbol and error inputs nearest the die centre.
They keep their release 1.2 shapes, which start 696.38 um from the die's west edge, under the east end of the south-west stack.
That stack therefore stands two rows up, and the lane below it is kept free of cells for the pins' wires. The lane's bottom row is kept east of where release 1.2's south-west macro and its halo ended (x = 690.97 um), so that the partition's TopMetal1 supply pins end on its rails as release 1.2's do.

=======================  ==========  ===========  ================  ================
table                    slot        orientation  inner bank (um)   outer bank (um)
=======================  ==========  ===========  ================  ================
``u_table_next_high``    north-west  R0           (12.48, 675.14)   (12.48, 836.11)
``u_table_echo``         north-east  R0           (748.32, 675.14)  (748.32, 836.11)
``u_table_next_low``     south-west  MX           (0.48, 120.21)    (0.48, 11.34)
=======================  ==========  ===========  ================  ================

Positions are the banks' lower-left corners in the partition's R0 frame.

No routing layer crosses a macro from north to south, because the macros block Metal1 to Metal4 and Metal5 runs east to west.
An outer bank's nets, about 82 live pins, therefore run along its channel on Metal3 and Metal5 and turn to the logic at the channel's ends.
For the north-west stack these are the west corridor and the corridor between the north stacks, and for the north-east stack that corridor and the east strip of rows.
The south-west stack's west end is the die's edge, so all of its outer nets leave at the east end of its channel.
Each channel holds two rows against the inner bank's back for repeaters, ties and clock buffers, and the rest of it is kept free of cells.
Rows stop 12 um short of the inner banks' pin edges (the pin halo), about 28 Metal3 tracks for the pins to turn into the logic, and 5 um short of the macros' sides.
Hard placement blockages hold the pin halos, the channels but their two rows, the corridors and the lane.
A soft blockage over the south-west channel's rows keeps global placement out of them, because cells placed there for the logic north of the inner bank would send their nets along the channel to its east end.
Ties and repair buffers can still be placed in those rows.

==================  ==========  ======================================================================
region              width (um)  use
==================  ==========  ======================================================================
north channels      24.00       two rows, and the north outer banks' nets
south-west channel  34.00       two rows, and the south-west outer bank's nets, all leaving at its east end
west corridor       12.00       half of the north-west outer bank's nets
north corridor      33.01       the other half, and half of the north-east outer bank's nets
east strip          33.01       rows, and the other half of the north-east outer bank's nets
south-west lane     7.56        two rows, kept free, under the south-west stack
pin halo            12.00       the inner bank's pins turning into the logic
==================  ==========  ======================================================================

A trial global route of the placed partition set the channel and corridor widths before any other layout work (run record "Trial global route of the banked floorplan", ``make trial-route-pair``).
The corridor is set to 33 um and the strip to 32 um, and the north-east stack's position on the 0.48 um grid and the frozen core make each 33.01 um.
The channels' keep-outs are 15.85 um (north) and 23.41 um (south-west) high, the channel less its two rows and the step to the core's row grid.

The floorplan derives the outline from the netlist and the banks.
The partition's core stays frozen at release 1.2's 1483.68 x 907.20 um (``PAIR_CORE_SIZE``), so the derivation shows only how far the netlist has moved from it.
``make floorplan-pair`` on commit f5dcc93 reports:

::

   cells       27081, 365182 um2 in the netlist, 399975 um2 with scan flops
   macros      3 x (702.83 x 136.97 + 702.83 x 74.87) = 446663 um2 (6 macros)
   stack       74.87 + 24.00 channel + 136.97 = 235.84 um, 247.84 um with the pin halo (north)
   stack       7.56 lane + 74.87 + 34.00 channel + 136.97 = 253.40 um, 265.40 um with the pin halo (south-west)
   north edge  12.00 corridor + 2 x 702.83 + 33.00 corridor + 32.00 strip = 1482.72 um
   core area   (399975 x 1.15 + 446663) / 0.66 = 1373688 um2
   core        1483.68 x 907.20 um (frozen by PAIR_CORE_SIZE), 1345994 um2, aspect 1.64, utilization 62.9% before placement
   die         1484.64 x 914.76 um, margins 0.48 and 3.78 um

The north edge needs 1482.72 um of the core's 1483.68 um.
Between the north stacks' pin halos and the south-west stack's, the logic has 393.96 um of height (y = 269.18 to 663.14 um).

Area budget
~~~~~~~~~~~

A table's banks are 702.83 x 136.97 um and 702.83 x 74.87 um (0.1489 mm2 together), so a partition has 0.447 mm2 of macros.
Release 2.1's 512x32 macro was 685.49 x 219.77 um (0.1507 mm2), 0.452 mm2 a partition.
Cell areas come from the kit's Liberty: sg13g2_sdfrbpq_1 is 63.5 um2, sg13g2_dfrbpq_1 49.0 um2, two-input gates 7 to 18 um2.
With about 3,500 scan flops, 25,500 other cells at about 10.5 um2 and 15% for the tree and repair, a partition is about 0.58 mm2 of cells, and at 66% about 1.55 mm2.
The top is about 0.49 mm2, and the die about 3190 x 2130 um.
These are planning figures.
The outline is set from the measured area of the first synthesis and placement at 66%, and runs/ records the figures.

Spare cells
-----------

Both levels carry spare gates for metal-only changes, about 1% of their cells, in small groups spread over the logic.
Every group holds the same eleven gates, a mix for the usual gate-level fixes:

=================  =====  ==========================================
cell               count  use
=================  =====  ==========================================
sg13g2_inv_1       2      inversion, a missed polarity
sg13g2_buf_2       1      a repeater or a delay on a mended net
sg13g2_nand2_1     2      an added term or gate
sg13g2_nor2_1      2      an added term or gate
sg13g2_a21oi_1     1      an and-or term in one cell
sg13g2_o21ai_1     1      an or-and term in one cell
sg13g2_mux2_1      1      a select
sg13g2_sdfrbpq_1   1      a register, with reset and scan like the rest
=================  =====  ==========================================

The gates have 25 input pins, which sit on four sg13g2_tielo cells, so that no tie drives more than the kit's fanout limit of 8.
The flop is thereby held in reset, with its clock, data and scan pins low, so its state is known and it never switches.
Every output is left open.
A group takes 148.8 um2 of gates and 29.0 um2 of ties.

Spares are created after the first global placement and legalized with the rest of the logic, and are marked dont_touch, so no later repair, tree or fill step removes or resizes them.
The flop may be marked too, because its clock pin is on a tie net and the tree builder never reaches it.
Names start with ``spare_``, then the group number: ``spare_07_nand20`` is group 7's first NAND, ``spare_07_tie1`` its second tie and ``spare_07_low1`` that tie's net.
A metal-only change takes the gates nearest to it, moves their inputs from the tie nets to its own nets and joins their outputs.

The count follows the routed cells of release 1.0 (commit 637b4dd): 1% of 32,858 is 329 gates in the partition, about 30 groups, and 1% of 4,425 is 44 gates at the top, 4 groups.

* Partition. The logic lies below the north stacks, 1483.68 x 651.36 um from the core's south edge to 20 um short of the inner banks, less the south-west stack and its 20 um margin.
  A grid of 9 columns by 4 rows over that band has a pitch of 164.85 x 162.84 um, and the 8 points on the south-west stack fall away, which leaves 28 groups (release 2.1: a band 667.43 um tall and 32 groups, with 4 points on the single south-west macro).
* Top. The strip is 2999.04 x 170.10 um, and 4 groups take a pitch of 749.76 um along it.
  They stand on the line a quarter of the strip's height above its south edge (42.5 um), because the clock trunk runs along its centre line.

=============  ===============  ======  ===========  ====  ======  ==================
level          routed cells     groups  spare gates  ties  area    grid pitch
=============  ===============  ======  ===========  ====  ======  ==================
ec_pair        32,858           28      308 (0.94%)  112   4,979   164.85 x 162.84 um
greengage_ec   4,425            4       44 (0.99%)   16    711     749.76 um
=============  ===============  ======  ===========  ====  ======  ==================

Area is in um2, gates and ties together.
The flow's area reports and the utilization check count spares and their ties apart from the logic, and count both in the utilization.
``make spares`` fails if any listed spare is missing from a level's routed layout, has another master, has an input off its tie or drives a net.

Power
-----

Partitions have Metal1 rails, Metal5 straps across the logic and over the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and TopMetal1 straps that are the partition's supply pins.
Over a macro the Metal5 straps are 2.0 um wide, VDD and VSS in turn every 10 um, so that each net repeats every 20 um and crosses the periphery's ``VDD!`` pins, which reach only 47 um in from the pin edge, at least twice.
Over the 256-word banks the first strap is centred 4.0 um above the macro's lower edge.
The 64-word bank's ``VDDARRAY!`` band is only 21.46 um high, so a pattern on a fixed offset could leave it without a VDD strap.
The floorplan therefore finds each band from the placed pin shapes and sets that bank's pattern from the band's middle, which puts one VDD strap wholly inside the band.
``make floorplan-pair`` on commit 66eb9fc reports the bands and offsets:

::

   strap       u_table_echo.u_bank_high: VDDARRAY! at y 889.52 to 910.98, Metal5 straps from 3.14 um above the macro's edge
   strap       u_table_next_high.u_bank_high: VDDARRAY! at y 889.52 to 910.98, Metal5 straps from 3.14 um above the macro's edge
   strap       u_table_next_low.u_bank_high: VDDARRAY! at y 7.56 to 29.02, Metal5 straps from 9.73 um above the macro's edge

In that floorplan the VDD straps that lie inside the bands are centred at y = 909.25 um in the north banks and 27.29 um in the south-west bank.
A VSS strap runs 1 um below each band's middle, and in the north banks a second VDD strap overlaps the band's lower edge by 0.73 um.
The top has TopMetal1 in the strip and channels, TopMetal2 straps over the whole die joined to the partitions' TopMetal1, and supply pins on TopMetal2.
TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um.
Static IR drop is held to 1.5% per rail at each level, 3% together.

Timing budget
-------------

Setup is checked at slow (1.08 V, 125 C) with 5% OCV and 0.24 ns uncertainty, hold at slow and fast with 0.05 ns.

* Macro read. Release 2.1's 512x32 macro took 6.56 to 6.72 ns from clock to ``B_DOUT`` at slow, up to 7.06 ns with 5% OCV.
  With 0.24 ns uncertainty and about 0.32 ns of flop setup, 0.38 ns was left, less than the 0.5 ns partition skew limit.
  Only a register at the pins fitted, so the macro clock branch is built early and the capture registers sit at the pins.
  In the kit's slow Liberty both banks give ``B_DOUT`` about 1.3 ns sooner at the same slews and loads.
  That time pays for the bank select in front of the capture register and for the outer banks' nets through their channels and corridors.
* Macro inputs. The macro clock's lead is paid by the paths into the macros: the addresses, the data and the driven enables ``A_WEN`` and ``B_REN``.
  Since release 4.0 the memory test's select stands on each of these paths, so the lead is timed again with it.
  With the select, the read addresses keep 1.14 ns at slow and the driven read enables 1.05 ns, so the lead of 0.24 to 0.26 ns is kept (run record "Layout of the memory test").
  ``B_REN`` needs 0.24 ns of setup at slow, so the lead is reduced only once the enable and address paths are timed.
* Tap-0 and cancel. S4 to S5 crosses the partition boundary into a five-operand add, subtract and saturate at the centre.
  Estimate pins sit at the partition's inner corner, and the sample arrives across the strip from the west register.
* Reset trees. 2,390 reset pins per partition sit behind the partition reset (section Reset trees), and recovery and removal are checked at slow and fast in every mode.
* Long top wires. West inputs and east outputs are registered at their own edge.

Port budgets count from the mean clock arrival at the registers, so chip integration balances its tree to the block's insertion.
