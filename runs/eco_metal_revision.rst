Metal-only ECO: metal revision and refused flag
===============================================

Release 1.2 changes two things at the top by metal alone, on the spare cells that release 1.1 placed.
ID reads 0xEC01tt, with the metal revision 0x01 in bits [15:8], and STATUS[14] is a sticky flag that is set whenever the held response loads REFUSED and is cleared by writing 1.
The partition is not touched.
The RTL change is ``eco/refused_seen_rtl.patch``, and ``make eco-route`` runs ``flow/top/eco.tcl`` on release 1.1's routed top (``build/greengage_ec/final.odb``).
The release's own final stage, extraction, views and GDS then run on the result (``make eco-final``).

Logic on the spares
-------------------

The stage finds every point that it joins by walking from registers whose names the RTL gives, and checks the cell type at each step.
In the routed top these were:

.. list-table::
   :header-rows: 1

   * - point
     - found from
     - net (release 1.1 names)
   * - ID[8] value ahead of its hold mux
     - ``held_rdata[8]``: inverter, a22oi pin A1
     - ``_0716_``
   * - STATUS[14] value ahead of its hold mux
     - ``held_rdata[14]``: inverter, a22oi pin A1
     - ``_0757_``
   * - ID read select
     - ``held_rdata[19]``, a constant one of ID: o21ai, o21ai pin A1, an and3
     - ``_0773_``
   * - STATUS read select
     - ``held_rdata[3]``: the nand2 beside ``illegal_seen[3]``
     - ``_0659_``
   * - REFUSED load, active low
     - ``held_status[1]``: the nand2 input that does not read its own Q, an a22oi
     - ``_0605_``
   * - STATUS write
     - ``illegal_seen[3]``: its clear term, the nand2 input that does not come from ``held_data[3]``, an and3
     - ``_0847_``
   * - write data bit 14
     - the register ``u_cfg_packet.held_data[14]``
     - ``u_cfg_packet.held_data[14]``

The joined cells lie 355 um from spare group 2 and 401 um from group 1, so group 2 (centre x = 1871 um) is used.
Nine of its eleven gates take these functions (``build/greengage_ec_eco/spares_used.tsv``):

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - function
   * - ``spare_02_flop0``
     - sdfrbpq_1
     - the flag, reset by a leaf of the clk_sym reset tree
   * - ``spare_02_buf0``
     - buf_2
     - the flag's own clock leaf
   * - ``spare_02_oai210``
     - o21ai_1
     - next state, !(load_n & keep_n), its A2 left on the tie
   * - ``spare_02_nand21``
     - nand2_1
     - keep_n = !(flag & clear_n)
   * - ``spare_02_nand20``
     - nand2_1
     - clear_n = !(STATUS write & data[14])
   * - ``spare_02_aoi210``
     - a21oi_1
     - !(STATUS read select & flag | STATUS[14] value)
   * - ``spare_02_inv1``
     - inv_1
     - STATUS[14] value into its hold mux
   * - ``spare_02_mux20``
     - mux2_1
     - ID[8] value, a constant one while ID is read
   * - ``spare_02_inv0``
     - inv_1
     - the constant one, its input left on the tie

The next state is set | flag & !clear, so a set wins over a clear at the same edge.
The set term is the REFUSED bit's own load term, which is low only when the held response loads REFUSED, so the flag follows the answer and never the held status, which has no reset.

Clock, reset and scan
---------------------

- Clock: ``clknet_3_4__f_clk_sym_free2556``, the net one level above the configuration registers' leaves, had six loads. It drives the spare buf_2 275 um away as its seventh.
- Reset: ``reset_sym_level5_34_out``, a leaf of the clk_sym reset tree with three loads, 210 um from the flag. The tree keeps its five levels (374 sinks, 0 faults).
- Scan: the flag sits between ``held_rdata[19]`` and ``held_rdata[21]`` on one top chain, which is one flop longer, and takes its scan enable from ``net962``, the enable net of its successor.

Routing
-------

Dont_touch was lifted on the nine spares and on the nets whose pins changed, and given back to the clock, reset and tie nets.
The 24 nets whose pins changed lost their wires and were routed again with the global router limited to Metal2 to Metal5.
The detailed router moved one more net (``_0653_``) beside them.

.. list-table::
   :header-rows: 1

   * - net
     - before (um)
     - after (um)
   * - ``_0716_`` (ID[8] value)
     - Metal2 6, Metal3 14
     - Metal2 9, Metal3 69, Metal4 71, Metal5 242
   * - ``eco_id_value``
     - new
     - Metal2 4, Metal3 37, Metal4 101, Metal5 260
   * - ``_0757_`` (STATUS[14] value)
     - Metal2 15, Metal3 11
     - Metal2 43, Metal3 192, Metal4 3, Metal5 93
   * - ``eco_status_value``
     - new
     - Metal2 1, Metal3 45, Metal4 29, Metal5 227
   * - ``_0605_`` (REFUSED load)
     - Metal2 38, Metal3 18
     - Metal2 43, Metal3 313, Metal4 11
   * - ``u_cfg_packet.held_data[14]``
     - Metal2 15, Metal3 36, Metal4 37
     - Metal2 15, Metal3 555, Metal4 46, Metal5 25
   * - ``clknet_3_4__f_clk_sym_free2556``
     - Metal2 1, Metal3 15, Metal4 95, Metal5 86
     - Metal2 2, Metal3 80, Metal4 120, Metal5 232
   * - ``eco_refused_seen`` (flag)
     - new
     - Metal2 6, Metal3 222, Metal4 23

No ECO net reaches TopMetal1 or TopMetal2, and the router found no violation and no antenna.

Before and after
----------------

Release 1.1's top against the ECO top, worst slack in ns of the top alone (partitions by their views) from ``make timing-figures-eco`` (``runs/eco_timing_figures.rst`` has every check at slow, typical and fast, and the flat block).
Shift and capture give the same figures.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - recovery
     - removal
   * - func
     - slow
     - 1.142 to 1.024
     - 0.373 to 0.364
     - 5.727 to 5.672
     - 1.267 to 1.268
   * - func
     - typical
     - 2.412 to 2.406
     - 0.209 to 0.209
     - 6.474 to 6.442
     - 0.752 to 0.753
   * - func
     - fast
     - 2.824 to 2.820
     - 0.114 to 0.114
     - 6.896 to 6.878
     - 0.464 to 0.465
   * - shift, capture
     - slow
     - 6.126 to 6.128
     - 0.367 to 0.364
     - 11.154 to 11.136
     - 0.750 to 0.755
   * - shift, capture
     - typical
     - 7.439 to 7.440
     - 0.189 to 0.192
     - 12.382 to 12.373
     - 0.455 to 0.457
   * - shift, capture
     - fast
     - 8.172 to 8.173
     - 0.078 to 0.080
     - 13.068 to 13.062
     - 0.301 to 0.295

The one real move is setup at slow in func, where the worst path is now ``u_cfg_packet.held_address[0]`` to ``u_cfg_regs.held_rdata[8]`` through the ID read select, the spare mux and about 750 um of new wire.
The flat block's worst figures did not move by more than 8 ps (setup +0.629 ns at slow, hold +0.081 ns at fast).

The new paths alone, from ``make eco-paths`` (every register pin behind a net that the ECO made, and the flag's reset and scan pins; the top alone with the partitions' views, worst slack in ns):

.. list-table::
   :header-rows: 1

   * - endpoint
     - check
     - func slow, typical, fast
     - shift and capture slow, typical, fast
   * - ``held_rdata[8]`` D (ID read)
     - setup
     - +1.024, +3.815, +5.337
     - +12.242, +15.142, +16.724
   * - ``held_rdata[14]`` D (STATUS read)
     - setup
     - +1.036, +3.803, +5.346
     - +12.248, +15.126, +16.730
   * - flag D
     - setup, hold
     - +2.505, +4.683, +5.878; +0.821, +0.482, +0.291
     - +13.666, +15.975, +17.243; +0.821, +0.482, +0.274
   * - flag RESET_B
     - recovery
     - +5.862, +6.605, +7.017
     - +11.271, +12.499, +13.175
   * - flag RESET_B
     - removal
     - +1.627, +0.967, +0.604
     - +2.094, +1.230, +0.759
   * - ``held_rdata[21]`` SCD (after the flag on its chain)
     - hold
     - +0.587, +0.339, +0.198
     - +0.587, +0.339, +0.198

The clock tree, from ``make trees-eco``:

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - release 1.1
     - ECO
   * - the flag's clock pin slew (ns)
     - slow, fast
     - \-
     - 0.036, 0.016
   * - worst clk_sym clock pin slew at the top (ns)
     - slow, fast
     - 0.139, 0.059
     - 0.139, 0.059
   * - clk_sym insertion from the port (ns)
     - slow, fast
     - 2.450, 1.050
     - 2.450, 1.050
   * - clk_sym skew over the block (ns)
     - slow, fast
     - 0.342, 0.145
     - 0.342, 0.145
   * - clk_sym registers
     - both
     - 9,965
     - 9,966

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on commit 3c90979, from an empty build folder, took 4093 s and passed every level and every own check.
The ECO configuration's lines, from its log:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  rtl          6 of 6 items passed, 234 s
   PASS  crossings    11 of 11 items passed, 11 s
   PASS  slack        72 of 72 items passed, 42 s
   PASS  clocks       18 of 18 items passed, 157 s
   PASS  electrical   28 of 28 items passed, 42 s
   PASS  drc          3 of 3 items passed, 562 s
   PASS  lvs          10 of 10 items passed, 238 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 52 s
   figures: ... setup_slack_ns=1.0239 hold_slack_ns=0.079847 timed_endpoints=5709 ...
   SIGNOFF PASS greengage_ec_eco: 33 passed; not applicable: record

The frozen check's figures are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 25, with TopMetal1, TopMetal2 and their vias unchanged.
The equivalence and RTL checks paired the spare flop with ``u_cfg_regs.refused_seen`` by function, and the project's own equivalence run (``make equiv-eco``) proved the ECO netlist equal to the patched RTL in 2 s.
The planted fault (the W1C term wired into the flag's set) was caught by the ``hazards`` run.

What failed on the way
----------------------

- The first run took the nearest clk_sym net above any leaf: ``clk_sym_delay2892``, a branch of the partitions' tree behind balancing delays. The flag was clocked 0.44 ns ahead of the configuration registers, and hold from the flag into the next scan flop read -0.160 ns at fast. The clock net is now taken among the parents of the configuration registers' own leaves.
- The same run put the flag after ``u_rst_sym.meta_n``, a synchronizer's first stage. A stage of a synchronizer must keep its single load, so links next to synchronizer stages are now passed over.
- Net names in the database keep their escapes (``held_data\[3\]``), so the stage compares net objects, not names.
