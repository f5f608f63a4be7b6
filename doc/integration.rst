greengage-ec integration
========================

``greengage_ec`` is delivered as one hard block of 2999.04 x 1999.62 um (5.997 mm2, aspect 1.500) on a single supply, with three clocks.
Inside it, four copies of the partition ``ec_pair`` stand in the corners, the top's own logic fills a strip across the middle, and its wires and repeaters run through the channels between the partitions.
These notes give what chip integration needs to place, clock, reset and connect the block, and what lies inside it for reference.
The signals themselves are described in the interface description, and the behaviour behind them in the specification.

Figures of the layout were read from the builds of the flow at commit 1cc4179, and each names the make target that made it. The outline, pins and grid are unchanged since; the clock and power figures are release 4.3's, from its recorded run (``make signoff SIGNOFF_ARGS=--record``) of commit c9d1887 in a clean checkout, whose partition is release 4.1's and 4.2's layout and whose top is laid out again, and the scan figures release 4.0's.
Rules and cycle counts come from the specification.

Outline
-------

The outline is 6248 sites wide and 529 rows high, and it is placed whole on the chip's 0.48 um site grid and 3.78 um row grid, in R0, MX, MY or R180.
We draw every track of Metal1 to Metal5 from the block's origin, 0.48 um apart across and 0.42 um apart up, so that the pins land on the chip's tracks in any of these orientations.

===========  ===========  ========================  ==========
instance     orientation  lower-left corner (um)    pair
===========  ===========  ========================  ==========
``u_pair0``  R0           (0.00, 1084.86)           A, north-west
``u_pair1``  MY           (1514.40, 1084.86)        B, north-east
``u_pair2``  MX           (0.00, 0.00)              C, south-west
``u_pair3``  R180         (1514.40, 0.00)           D, south-east
===========  ===========  ========================  ==========

Each partition is 1484.64 x 914.76 um.
The strip holds 45 rows of 3.78 um between y = 914.76 and 1084.86 um.
The channels between the partitions are 29.76 um wide, and soft placement blockages (listed with the pins) keep them for wires and buffers.
The strip's rows run to the west and east edges of the block, so its cells can stand at the outline.
Inside the block, rows that hold wells of different nets are kept 3.84 um apart, because the kit asks 3.2 um between such wells and a cell's N-well reaches 0.24 um past its edge.
The chip should keep its own rows at least as far from the block's outline.
These figures come from ``make floorplan-top`` and ``make final-top`` on commit 1cc4179.

Pins
----

Every signal pin of the block stays at its release 1.2 shape, so that the chip can take release 4.0 in place of release 1.2.
The partition keeps every pin of release 1.2 at its shape and, since release 4.0, adds the memory test's 27 pins on its south edge, from x = 968.16 to 993.12 um in its own frame, two tracks after ``mu_echo[2]``:

============================  =========  =====
pin                           direction  count
============================  =========  =====
``memtest_start``             input      1
``memtest_inject``            input      1
``memtest_inject_bank[2:0]``  input      3
``memtest_inject_code[8:0]``  input      9
``memtest_inject_bit[4:0]``   input      5
``memtest_busy``              output     1
``memtest_done``              output     1
``memtest_fail[5:0]``         output     6
============================  =========  =====

Each is registered on both sides of the boundary, and all four copies are wired alike by the top.
The floorplans place each pin from a table, ``views/release_1.2/greengage_ec.pins`` for the block and ``views/release_4.0/ec_pair.pins`` for the partition, which ``scripts/memtest_pins.py`` writes from release 1.2's table of the partition, and stop if a port of the netlist has no row there or a row has no port.
``make lef-compare`` holds both built abstracts to their tables, and writes the partition's table again to see that it is release 1.2's with the added rows.
Each group of ports stands on one edge, with the clock ports where the interface description places them (section Ports):

- West: ``clk_sym`` and ``afe_sample*``, beside the strip, on Metal3 and Metal5.
- East: ``dec_error*`` and ``dec_sample*``, beside the strip, on Metal3 and Metal5.
- North: ``pcs_*``, beside the north channel, on Metal2 and Metal4.
- South: ``cfg_*``, ``rst_*``, ``scan_*``, ``clk_mgmt`` and ``clk_scan``, beside the south channel, on Metal2 and Metal4.

Each group stands at least 2 um inside the span of its strip or channel.
Pins are at least one track apart, and each is a 0.20 um wide shape reaching 0.72 um into the block.
Two pins can share a position on different layers.
Positions below are pin centres from the block's origin, with bus bits on one row.

The partition's pins all stand on its south edge in its own frame, on Metal4.
Its copies are placed so that these edges face the strip, and the top's wiring reaches them through the strip and the channels only.

The tables are generated by ``make pin-table`` from the routed layouts, and both abstracts are checked against their layouts on the way.

.. include:: integration_pins.rst

Clocks and port budgets
-----------------------

``clk_sym`` enters at the west edge, passes the scan clock mux beside the pin and a trunk to the die centre, and splits there into the free-running branch and five gated branches (four partitions and the top's datapath).
The top's registers are delayed to meet the partitions' registers, which lag the partition clock pin by the partition's own tree.
``clk_mgmt`` enters at the south edge with its mux beside the pin, and ``clk_scan`` runs from the south edge up the channel to both muxes.

============  ===========  ======================  =====================
clock         period (ns)  setup uncertainty (ns)  hold uncertainty (ns)
============  ===========  ======================  =====================
``clk_sym``   8.0          0.24                    0.05
``clk_mgmt``  40.0         1.2                     0.05
``clk_scan``  20.0         0.6                     0.05
============  ===========  ======================  =====================

The flat clock report times every clk_sym register of the block, the partitions' routed netlists included, from the ``clk_sym`` pin, without derates.

======  =========  =========  =============  =========  ===========  ===========
corner  group      registers  earliest (ns)  mean (ns)  latest (ns)  spread (ns)
======  =========  =========  =============  =========  ===========  ===========
slow    top        465        2.324          2.400      2.490        0.166
slow    each pair  2511       2.098          2.365      2.537        0.437
fast    top        465        0.970          1.013      1.036        0.066
fast    each pair  2511       0.886          1.033      1.131        0.243
======  =========  =========  =============  =========  ===========  ===========

The four partitions agree to within 0.002 ns.
The table comes from ``make clock-report-top`` in the recorded run of commit c9d1887 (release 4.3), whose log closes with these lines.

::

   slow   insertion 2.537 ns, skew 0.439 ns over 10509 registers
   fast   insertion 1.131 ns, skew 0.245 ns over 10509 registers

The integration figures of release 1.2 (commit 1cc4179's build) had the top's 401 registers at a mean of 2.321 ns at slow and 0.966 ns at fast, and each partition's 2,391 registers at 2.387 and 1.027 ns.
Release 4.3 keeps the top's mean within 0.08 ns of those figures (``make clock-arrival``: 2.400 and 1.013 ns, against a bound of 0.1 ns), so a chip balanced to release 1.2 needs no change to its tree.
The partitions' own tree passes the 71 coefficient gates, twelve macro clock pins and the memory test's three gates, and their registers spread 0.437 ns at slow, inside the block's 0.8 ns. On average they arrive 0.035 ns before the top's registers at slow and 0.020 ns after at fast, which the boundary paths absorb (sign-off's timing of the top, and ``make flat-timing``).

Partition insertion
~~~~~~~~~~~~~~~~~~~

Since release 4.1 the partition's tree is built to a fixed plan (specification, section Clocks, "Partition clock tree"), so its insertion no longer moves with the netlist.
The mean insertion from the partition's clock pin to its 2,499 registers, as sign-off reads it on the routed partition, is:

======  =============  =============
corner  release 4.0    release 4.1
======  =============  =============
slow    1.319 ns       0.944 ns
typ     0.829 ns       0.623 ns
fast    0.543 ns       0.433 ns
======  =============  =============

The block's own clock pins and its port budgets are unchanged, so the chip's tree and constraints need no change.
What the chip must take again are the block's views: the LEF of ``greengage_ec`` (pins and shapes equal to release 1.2's, antenna figures of a few pins new) and its nine Liberty views under ``views/greengage_ec/``, whose arcs and clock tree paths follow the new layout.
Views of release 4.0 are not to be mixed with release 4.1's GDS.

The specification allows 5.1 ns of insertion from the pin and 0.8 ns of skew over the block (section Clocks).

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin.
Each input and output delay is set against a reference register whose clock arrival is nearest the mean of the clock's registers at every corner.
At the top the partitions are macros and clock gates are not counted, so the mean is taken over the top's own registers, which are also the registers behind the data ports.
In the clock report the top's 465 clk_sym registers average 2.400 ns at slow and 1.013 ns at fast (release 1.2: 2.321 and 0.966 ns).
Before the tree is built the same delays count from the ideal clock.

The chip should therefore balance its own tree so that the registers on the other side of each port see the clock edge when the block's registers do.
An ``afe_sample*`` bit then has the 3.0 ns of its input delay from the chip's clock edge to the pin, so at slow it must reach the pin at most about 5.32 ns after the edge at ``clk_sym``.
Each budget's maximum is given in the interface description (section Ports).
Every minimum is 0.0 ns, so the chip must hold an input until its own edge and cover its capture registers' hold time on its side.

Every input is timed with an sg13g2_buf_4 driver and every output with a 10 fF load.
A chip wire longer than that load should get a buffer near the pin.

clk_sym and clk_mgmt are asynchronous.
In functional mode the block's crossings and raw resets are bounded inside the block by one period of the receiving clock and have no hold check, so the chip needs no timing relation between the two clocks.
No report of the flow gives the arrival of clk_mgmt in functional mode, so its mean is not stated here.

Resets
------

All three reset ports are active low and assert asynchronously.
Each is released through a two-flop synchronizer in its own clock domain, so a clock must run for the release to complete, and no clock is needed while a reset is low.
Every reset must be held low for at least 40 ns.
The ports can be asserted and released in any order, and the interface description gives the outcome where a reset meets a configuration transfer (section Where requests meet).

=================  =====================================================================
port               released at
=================  =====================================================================
``rst_mgmt_n``     the second clk_mgmt edge after its rise
``rst_sym_n``      the second clk_sym edge at the top, the fourth inside every partition
``rst_pair_n[p]``  the fourth clk_sym edge inside partition p, counted at its clock pin
=================  =====================================================================

Partition p's raw reset is ``rst_sym_n`` AND ``rst_pair_n[p]``, released by the partition's own synchronizer and then two plain flops.
The table counts clk_sym edges after ``rst_sym_n`` rises.

=====  ==========================================================  ==================================================
edge   top                                                         partition
=====  ==========================================================  ==================================================
1      synchronizer first stage                                    synchronizer first stage
2      reset released, the cycle that starts here takes the first  synchronizer second stage
       symbol, sample and error
3                                                                  first plain flop
4                                                                  partition reset released just after this edge
5                                                                  registers load normally, ``pair_alive`` rises
=====  ==========================================================  ==================================================

``cfg_in_ready`` stays low while either domain is in reset, as the packet decoder sees it, and changes only at rising clk_mgmt edges, but for its fall at ``rst_mgmt_n``.
It falls at the first clk_mgmt edge after ``rst_sym_n`` falls (the second where the fall meets that edge's setup window), and rises at the third clk_mgmt edge after ``rst_sym_n`` is released, and after ``rst_mgmt_n`` once the packet decoder has seen the synchronized acknowledge low (specification, section Configuration crossing).
Coefficient accesses are answered REFUSED while a partition is in reset (STATUS[11:8] low).
A partition's table terms are zero until its first refresh pass of 313 cycles has completed, which STATUS[7:4] shows.
A partition whose clock is stopped in LPI quiet takes its reset at wake.

LPI quiet and wake
------------------

The LPI controller runs on the free clk_sym branch and stops the gated branches between a quiet request and the next wake.
``pcs_lpi_quiet`` and ``pcs_lpi_wake`` are sampled at every clk_sym edge, and one cycle of either is enough.
The drain lasts L + 5 cycles, where L is the loop delay in DELAY[12:8] (0 to 31), so the gates close 6 to 37 cycles after the quiet request.

The table follows a quiet request in cycle t and a wake in cycle w.
The column k is the drain counter, and the gated edge column tells whether the edge that ends the cycle reaches the gated branches.

==================  =====  ==========  ======  ==========  ==================================================================
cycle               state  k           accept  gated edge  what happens
==================  =====  ==========  ======  ==========  ==================================================================
t - 1               RUN                1       yes         the last sample and symbol taken, for the last valid ``dec_sample``
t                   RUN                0       yes         quiet request, then DRAIN with k = L + 4
t + 1 to t + L + 4  DRAIN  L + 4 to 1  0       yes         refresh and LMS run, the last valid sample's error is applied
t + L + 5           DRAIN  0           0       yes         closing cycle, every symbol history cleared at its end, then QUIET
t + L + 6 to w - 1  QUIET              0       no          partitions and the top's datapath stopped
w                   QUIET              1       no          wake, symbol and sample taken on the free clock, then RUN
w + 1               RUN                1       yes         first gated edge takes the symbol from S0
w + 3 + s           RUN                1       yes         first valid ``dec_sample``, at most 4 cycles after wake
==================  =====  ==========  ======  ==========  ==================================================================

Here s is the pair's sample delay in DELAY[7:4].
``dec_sample_valid`` is low for every sample presented in the drain and in quiet, and STATUS[13:12] shows the state.
Coefficients, tables, the first-pass flag and the refresh position are kept across the stop.
Coefficient accesses are refused outside RUN, and the drain is longer than an access, so none is in flight when the gates close.

A quiet request outside RUN is ignored, and so is a wake in RUN.
Quiet and wake in one cycle count as a wake.
A wake during the drain cancels the stop, and the symbol and sample with it are taken.
A wake in the closing cycle still clears the histories, but the gates open again in the next cycle and are closed for no cycle.

Configuration
-------------

Configuration requests arrive as bytes on ``cfg_in_data`` and responses leave on ``cfg_out_data``, each with valid and ready on clk_mgmt.
The interface description gives the packets, their outcomes and the register map (sections Configuration packets and Registers).
One transfer is in flight at a time, and a coefficient access takes three clk_sym cycles once the request has crossed.

Memory test
-----------

Each partition tests its own three tables, 2 x 320 words of 32 bits (echo) and 4 x 320 words of 30 bits (NEXT), with March C- over a solid and a checkerboard background (specification, section Memory test; interface description, section Memory test registers).
A chip's memory test runs it through the configuration port:

1. Hold the link out of use: the LPI controller must be in RUN (STATUS[13:12] = 0), and the partitions to be tested out of reset (STATUS[11:8]).
2. Write MEMTEST with the start bits of the partitions to test, bit 4 (injection) 0. The answer is OK, or REFUSED with STATUS[14] set and nothing started, if a named partition is in reset or already busy, or the block is not in RUN.
3. Poll MEMSTATUS until the started partitions' busy bits [3:0] are 0 and their done bits [7:4] are 1. A test takes 6,722 + L clk_sym edges from the write's edge, L being DELAY[12:8]: 6,753 edges or 54.0 us at L = 31 and 125 MHz. The testbench reads 6,752 edges at L = 31 from the write's edge to the partition's own done (FIGURE memtest_cycles), which MEMSTATUS shows one edge later.
4. Read MEMFAIL. Bit 6p + 2t + b set means that bank b (0 the 256-word bank, 1 the 64-word bank) of table t (0 echo, 1 NEXT low, 2 NEXT high) in partition p (pair A to D as 0 to 3) failed at least one compare. All 0 means that every tested bit of the 24 banks passed.
5. For a failed partition, read its coefficients 120 and 121 (0x1000 + 0x100 p + 120 and + 121): the code (address 0 to 319 over both banks), bank 2t + b and lowest failing bit of the first mismatch, and the March element (1 to 5) and background (0 solid, 1 checkerboard) that found it, with bit 4 of index 121 as the record's valid bit.

The injection fields exist to test the test: with bit 4 set, every read of the named code in the named bank expects the named bit inverted, so that bank's fail bit and the record must show it.
Bits 31:30 of the 16 NEXT banks are written 0 and never read, by the test or the function, and are not tested.

While a partition is under test and until the refill that ends its test, its table terms are 0 in every estimate, so the cancelled samples of all four pairs lose its echo and NEXT table terms, and the LMS of all four partitions is held from the write to one edge after the last busy bit falls.
Coefficient accesses stay allowed, and the coefficients are kept.
The chip should therefore run the test while the link does not rely on the cancelled samples, for example before training.
A partition under test draws 29.37 mW at typical, against 51.36 mW under the workload, and its static IR drop stays at 0.228% (``make power-memtest`` in the recorded run of commit c9d1887).
LPI quiet during a test stops it with the partition's clock and it resumes at wake with the same result; a partition reset abandons it and clears its results, and so does ``rst_sym_n``; ``rst_mgmt_n`` alone leaves it running.

Scan
----

The block has eight chains, each from ``scan_in[c]`` through a segment of top flops into partition c / 2, through that partition's chain c mod 2, and out on ``scan_out[c]``.
Chains shift on the rising edge of ``clk_scan``, and the partition's chains are not inverted.

=====  ======================  =========  ===============  ===========  =======  ====================
chain  partition input         top flops  partition flops  total flops  lockups  top clock trees
=====  ======================  =========  ===============  ===========  =======  ====================
0      ``u_pair0/scan_in[0]``  64         1198             1262         2        sym, datapath
1      ``u_pair0/scan_in[1]``  63         1199             1262         2        datapath, sym
2      ``u_pair1/scan_in[0]``  63         1198             1261         3        mgmt, sym, datapath
3      ``u_pair1/scan_in[1]``  64         1199             1263         2        datapath, sym
4      ``u_pair2/scan_in[0]``  63         1198             1261         3        mgmt, sym, datapath
5      ``u_pair2/scan_in[1]``  63         1199             1262         3        mgmt, sym, datapath
6      ``u_pair3/scan_in[0]``  63         1198             1261         3        mgmt, sym, datapath
7      ``u_pair3/scan_in[1]``  63         1199             1262         2        sym, datapath
=====  ======================  =========  ===============  ===========  =======  ====================

The figures come from ``make scan-shift-top`` on the routed block of commit ed7f039, which shifts a walking one through every chain and traces it; release 3.0 adds the three bank bits and their capture logic to each partition.
The trees are those of the clk_mgmt mux, the clk_sym mux (free branch) and the datapath gate.
The longest chain needs 1263 shift cycles, 25.3 us at 50 MHz.

A lockup latch (sg13g2_dllrq_1, named ``scan_lockup_<chain>_<n>``) sits wherever a top segment passes from one clock tree to the next, and once more at its end, in front of the partition's ``scan_in``, because every partition has a gated tree of its own.
The latch is transparent while the clock of the flop before it is low.
Inside a partition the chain stays on one tree and has no latch.
No chain ends on a synchronizer's first stage.

=========================  ===================================  =====================================  =====================================
signal                     func                                 shift                                  capture
=========================  ===================================  =====================================  =====================================
``scan_mode``              0                                    1                                      1
``scan_en``                0                                    1                                      0
register clocks            clk_sym and clk_mgmt, gates follow   clk_scan through both muxes, gates     clk_scan through both muxes, gates
                           the LPI controller                   held open                              follow the LPI controller
``rst_*``                  through the synchronizers            straight to the flops, held high       straight to the flops, 0 to 5.0 ns
                                                                                                       after the rising edge
``clk_sym``, ``clk_mgmt``  running                              not selected                           not selected
``clk_scan``               not selected                         50 MHz                                 50 MHz
``scan_in``                reaches only unselected scan inputs  chain data, 5.0 ns input delay         reaches only unselected scan inputs
functional inputs          data                                 taken by no flop, 5.0 ns input delay   data, 5.0 ns input delay
``scan_out``               follows the last flop of each chain  chain data, 5.0 ns output delay        follows the last flop, 5.0 ns output
                                                                                                       delay
=========================  ===================================  =====================================  =====================================

The scan budgets count from the mean arrival of clk_scan, as in the functional mode.

Capture is a timed mode of its own.
Both muxes pass clk_scan there, so the clk_mgmt and clk_sym registers share one clock, and the configuration crossing's request, acknowledge and held words are timed as paths of that clock, hold included.
Their clock trees meet under clk_scan and the layout's hold repair covers the capture corners, so no capture path is masked and pattern generation needs no exception for the crossing.
The tester drives the reset ports like any other input, and changes them only within 5.0 ns after a rising clk_scan edge.
In shift they stay high for the whole load and unload.
In capture a reset may be asserted in one cycle's window and released in a later one, which leaves at least 15 ns for recovery before the next edge, while the reset trees' own delay covers removal after the edge that opens the window.
Recovery and removal are timed from that window on every reset pin of the block, the partitions' included, at slow and fast in both scan modes (runs/capture_mode.rst).

Supply and routing layers
-------------------------

The block has one supply, VDD and VSS, and its supply pins are the TopMetal2 straps that cross the whole die from west to east (table of supply pins above).
They stand in VDD and VSS pairs 3.0 um apart that repeat every 37.8 um, so 25.2 um lie between pairs.
The chip's grid should join the strap ends at the west and east edges.
The Metal1 rails of the strip also end at those edges and are part of the pins.
The SRAM supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to VDD and VSS inside the partitions.

==========  =====================================================  =====================================================
layer       top (strip and channels)                               partition
==========  =====================================================  =====================================================
Metal1      rails, 0.44 um                                         rails, 0.44 um
Metal5                                                             straps 1.6 um every 75.6 um, and 2.0 um every 20 um
                                                                   over the SRAMs
TopMetal1   pairs of 4.0 um straps, 2.0 um apart, every 25.2 um    16 pin straps a net, 2.2 um, centres 5.0 um apart
TopMetal2   the supply pins above, over the whole die
==========  =====================================================  =====================================================

The recorded run of commit c9d1887 (release 4.3) gives 212.54 mW for the block, in the functional mode at the typical corner under the testbench's workload: 51.36 mW in each partition and 7.09 mW in the top's own cells. Releases 4.1 and 4.2 gave 212.69 mW, release 4.0 212.83 mW (51.44 mW a partition), release 3.0 208.67 mW (50.54 mW a partition), release 2.1 232.97 mW (56.58 mW) and release 1.2 239.85 mW (58.31 mW). Under the memory test's run (``make power-memtest``, the same run's layouts) a partition draws 29.37 mW and the top's own cells 6.50 mW, so the block draws about 124.0 mW while every partition is tested, since each table makes at most one access an edge and the LMS is held. The partition's six table banks take 21.83 mW of it, by the kit's SRAM Liberty, which has typical tables only, so the figure is an estimate at that corner.
The sign-off's IR check feeds every supply pin as an ideal source.
The specification holds it to 1.5% a rail at each level and 3% for the block (section Power), and the chip's own drop comes on top of that.

The top routes signals and clocks on Metal2 to TopMetal2, and its routed wires use Metal1 to Metal5.
Each partition routes on Metal2 to Metal5, and its abstract closes Metal1 to TopMetal1 over its whole outline.
The block's layout has no routing blockage, only the two soft placement blockages of the channels.
No layer is left free over the block, and its abstract (next section) blocks every layer from Metal1 to TopMetal2 over the whole outline.

Table macros
------------

Each partition holds its three tables in six two-port SRAM macros of the kit, a bank of 256 words and a bank of 64 words a table, so the block holds 24 of them.

=================================  ===============================  ==========
instance in each partition         macro                            codes
=================================  ===============================  ==========
``u_table_echo.u_bank_low``        RM_IHPSG13_2P_256x32_c2_bm_bist  0 to 255
``u_table_echo.u_bank_high``       RM_IHPSG13_2P_64x32_c2           256 to 312
``u_table_next_low.u_bank_low``    RM_IHPSG13_2P_256x32_c2_bm_bist  0 to 255
``u_table_next_low.u_bank_high``   RM_IHPSG13_2P_64x32_c2           256 to 312
``u_table_next_high.u_bank_low``   RM_IHPSG13_2P_256x32_c2_bm_bist  0 to 255
``u_table_next_high.u_bank_high``  RM_IHPSG13_2P_64x32_c2           256 to 312
=================================  ===============================  ==========

The partitions ``u_pair0`` to ``u_pair3`` each hold these six, twelve of either type in the block.
No BIST port of a macro is connected.
The 256-word banks' BIST inputs are tied inactive inside the partition, and the 64-word macro has no BIST ports, so the chip's memory test cannot reach the tables through the block's pins.
Since release 4.0 the block tests its own tables through the configuration registers (interface description, section Memory test registers).
The test covers every word of both banks, words 57 to 63 of the 64-word bank included, in all 32 bits of the echo banks and in bits 29:0 of the NEXT banks.
Bits 31:30 of the 16 NEXT banks are written 0 and not tested, and the function never reads them.
The macros' places inside the partition are new in release 3.0 (specification, section Floorplan).
The partition's outline is still release 1.2's, and so are its pins but for the memory test's (section Pins); the block's outline, pins and pin order are release 1.2's.

Block views
-----------

``make views-top`` writes the block's views from the routed top, in the same way as the partition's:

- An abstract LEF, ``greengage_ec.lef``, with the outline, every signal pin on its edge and layer as placed, VDD and VSS on the TopMetal2 straps and the ends of the strip's Metal1 rails, and one obstruction over the whole outline on each layer from Metal1 to TopMetal2.
- Liberty for each mode at slow, typical and fast. Each view is written in a session that holds only its own corner, from its mode's SDC read with ``SDC_NO_DRIVERS=1`` and the routed top's SPEF of that corner, with the partitions timed by their own views of the same corner.
  Since release 4.2 that session, and the partition's, times the inputs of a gate one by one where two of them carry one signal (a net and its complement), as the sign-off timer does. The router's timer otherwise takes them as switching together and shortens the gate's early delay; on release 4.1's top that made the view ask ``cfg_in_valid`` for up to 0.034 ns more hold than the routed block needs, beyond the view check's bound (run record "Block views under the sign-off timer's rule"). The setting is the router's own, so it stands with the other tool settings (``tools/``, the make variable ``PNR_VIEW_SESSION``) and is read by ``flow/pair/views.tcl`` and ``flow/top/views.tcl``.
- The typical SPEF of the routed top. The kit's extraction rules are nominal, so the typical file is the extraction itself, and the slow and fast files scale its capacitance by 1.12 and 0.88.

The chip times each of its modes with the block's view of the matching mode:

===============  ==============================  ==============================================
chip mode        block SDC                       Liberty view (corner: slow, typ or fast)
===============  ==============================  ==============================================
functional       ``greengage_ec.func.sdc``       ``greengage_ec_<corner>.lib``
scan shift       ``greengage_ec.shift.sdc``      ``greengage_ec_shift_<corner>.lib``
scan capture     ``greengage_ec.capture.sdc``    ``greengage_ec_capture_<corner>.lib``
===============  ==============================  ==============================================

The functional views keep the names under which they were delivered before.
Each library is named after its file (``greengage_ec_shift_slow``, for example), and its one cell is ``greengage_ec``.
The functional views time ``clk_sym`` and ``clk_mgmt`` and leave ``clk_scan`` without arcs, and the scan views do the reverse.
In the functional views the raw resets appear as setup checks against clk_sym and clk_mgmt, which stand for the SDC's max delays, and have no hold check.
In the scan views they are inputs of clk_scan with recovery and removal (written as setup and hold), and ``rst_sym_n`` also meets the configuration decoder's retiming flop as a setup and hold check; no reset reaches an output through logic, so the views have no combinational arc.

Every view carries the SDC's derates of 0.95 early and 1.05 late.
The model writer puts them into the setup, hold, recovery and removal checks and into the pulse widths, but not into the clock-to-output arcs.
``scripts/view_derate.py`` therefore scales each written view: the delay tables (``cell_rise``, ``cell_fall``) of every clock-to-output and combinational arc by 1.05 where they hold the late times, and by 0.95 where they hold the early ones, which the writer marks with an ``sdf_cond``.
Transition tables, checks and the clock tree paths stay as written, so the clock tree paths give the block's nominal insertion delay for the chip's tree to balance against.
One factor for a whole arc is exact because the SDC derates cells and nets alike, and the script takes the factors from the mode's SDC and stops if cells and nets differ there.
The library's comment states the same.
The chip must therefore not derate the block again, and should set ``set_timing_derate -early 1.0 -cell_delay`` and ``set_timing_derate -late 1.0 -cell_delay`` on the block's instance after its own derates, as the view check below does.

The LEF and the nine Liberty views are also committed under ``views/greengage_ec/``, and sign-off holds them equal to the ones just built.

View check
~~~~~~~~~~

``make view-check-top`` compares each mode's Liberty view at slow, typical and fast with the routed top under the same constraints.
Two timing sessions are run for each mode and corner, both with the mode's SDC without drivers.
The first reads the routed netlist, its SPEF and the partition's view of the corner, with the SDC's derates and uncertainties.
The second reads the block's view alone, as one instance in a wrapper, with the same uncertainties and with the instance's cell derates set to 1.0.
A view whose clock-to-output arcs lack the derates is therefore about 5% short of the routed top.

For each input we take the window in which data can arrive at the port, counted from the clock edge at the block's clock pin.
It ends at the latest arrival that still meets setup (or recovery) at every register, and starts at the earliest that meets hold (or removal).
For each output we take the latest and the earliest arrival at the port from a register.
The budgets set only where an arrival lies, so they drop out of both windows.
A path from an input straight to an output is compared by its longest and shortest delay from port to port instead, because its output budget counts from the mean register arrival in the routed top and from the ideal edge in the wrapper.
A difference is positive where the view is optimistic, that is where it accepts data later or earlier than the routed block does, or promises an output or a port-to-port delay sooner (latest, longest) or later (earliest, shortest) than the block gives it.
The tables give the difference of largest size in each group, with its sign.
The ``scan_*`` inputs include ``scan_en`` and ``scan_mode``, which case analysis holds.
In the functional mode they also include the ``scan_in`` bits whose chain starts on a clk_mgmt flop, which only the clk_sym to clk_mgmt max delay bounds there (five in the build of the table).
These have no window in either model.
Max delay ends are left out of the comparison, and so are the resets in the functional mode, where they end on max delays only.
In shift and capture the resets form a group of their own.

The table below is release 4.3's, from the recorded run of commit c9d1887: all 156 comparisons are within their bound, the largest difference is 0.0104 ns (``cfg_out_data[6]``'s latest arrival at slow, in the shift and capture views), and the views committed under ``views/greengage_ec`` equal the ones that run built.
The shift and capture views have no path from an input straight to an output, since ``rst_sym_n`` reaches ``cfg_in_ready`` only through the configuration decoder's retiming flop, so those modes' port-to-port rows of release 4.2 (``rst_sym_n`` to ``cfg_in_ready``, 12 comparisons) are gone.

What the chip takes again from release 4.2: the top's LEF (pins and outline unchanged, ``make lef-compare``), its Liberty views of every mode and corner, GDS, netlist, SPEF and constraints, all from the new top layout; the partition's netlist, layout and views are release 4.2's (the partition's views built in that run equal the committed ones).

.. include:: integration_views.rst

The check fails if any difference is larger than 0.025 ns either way, or if a port is timed in one model only.
The tightest allowance that the constraints keep at the block's boundary is the 0.05 ns hold uncertainty of every clock.
We give the view half of it, so at least half is left for the clock differences that the uncertainty is meant to cover.
The legitimate differences are far smaller.
The view is interpolated from tables (the 10 fF load lies between breakpoints of 3.2 and 23.4 fF) and is computed by the router's own timer, while both sessions run on the timer that sign-off uses, and together they account for the few picoseconds in the tables.

``make view-check-top-bad`` runs three views at slow that must fail:

- The functional fast view read as the slow one. In the build of the table it was rejected in every group, with worst differences of 0.19 to 3.78 ns.
- The capture view as the writer left it, without the derates of its clock-to-output arcs. It was rejected in all six output checks, by 0.22 to 0.31 ns, and in the port-to-port delay of ``rst_sym_n`` to ``cfg_in_ready``, by 0.11 and 0.12 ns, while its inputs passed, since the writer had derated its checks.
- The functional view read in shift. Every port that the routed top times in shift was reported as timed in the routed block only (355 failures).

Hand-off
--------

``make handoff`` collects the partition and the top, both built from the RTL, into ``build/handoff/``, one folder a level.
The manifest's head names the commit that they were built from.
Each folder holds the routed database and DEF, the final netlist, the GDS, the abstract LEF, SPEF at slow, typical and fast, and the SDC of every mode that the project constrains.
The partition's folder holds its Liberty at slow, typical and fast, and the top's folder the block's Liberty view of each mode at each corner (table in Block views).
The budget procedure ``clock_budget.tcl`` stands beside the SDCs, which source it from their own folder, so the constraints need no other file.
A session that sets the Tcl variable ``clock_tree_built`` to 1 before it reads an SDC gets the budgets counted from the mean clock arrival at the block's registers, as sign-off does, and without it they count from the ideal clock edge.

``make handoff-check`` proves that the hand-off stands alone.
For each level, mode and corner it runs a plain timing session, on the timer that sign-off uses, from an empty folder, which reads the kit's Liberty (cells, and the SRAM at the partition), the partition's delivered views at the top, and the delivered netlist, SPEF and SDC.
For each of the block's views it runs one more session, which reads the view with the kit's cells and its mode's delivered SDC, the view as the only instance of a wrapper and its cell derates at 1.0.
Such a session fails if a clock of the mode launches or captures no path through the view, as with a view of another mode.
Its slack counts the budgets from the ideal edge, while the view's arcs hold the block's clock insertion, so it is not the block's boundary slack.
A session fails on any error, on a warning of a missing file or an unknown command, if it stops early, or if a file that it reads or sources lies outside the hand-off folder and the kit.
Each session names every file that it reads, and the check then holds the folder to its manifest (every listed file present, with the manifest's size and digest, and no other file) and fails if a listed Liberty, netlist, SPEF, SDC or Tcl file was read by no session.
The databases, DEFs, LEFs and GDS are held to the manifest only.

``make handoff-check-bad`` must reject four faults:

- ``clock_budget.tcl`` removed from a copy of the top's folder, whose session must fail on the SDC that sources it.
- The functional slow view copied over the shift slow view, whose session must fail because clk_scan times no path.
- That changed copy against the manifest.
- A log that reads every delivered file but the block's views, which must leave the nine views unread.

Open items
----------

Both levels pass the whole sign-off command at release 1.1, and the sign-off's pending list is empty.
The items that matter to integration are these:

- The SPEF corners are scaled from one nominal extraction (capacitance times 1.12 at slow and 0.88 at fast).

The README lists every open item of the project with its reason.
