Own checks on the metal-only ECO
================================

Release 1.2 changes release 1.1's routed top in metal alone: nine spares of group 2 add the sticky flag STATUS[14] (``spare_02_flop0``) and the metal revision 0x01 in ID[15:8].
We ran every check of our own on that layout, with ``ec_pair`` as released, and saw each fail once on a bad input.

All figures come from commit 1af2865 with these changes uncommitted, built with ``make THREADS=4 final-pair views-pair final-top views-top gds-top eco-final synth-eco`` and ``make clock-report-top`` into the clone's own build folder.
The release figures are from the same build.

How the checks run
------------------

``flow/eco_checks.mk`` calls the release's targets again with the ECO's folder (``build/greengage_ec_eco``) in place of the release top's, and writes under ``build/own_checks_eco``, ``build/checks_eco`` and ``build/equiv_eco``.
Three checks needed to know which spares the change used, and read ``spares_used.tsv`` from the ECO stage:

- The spare check takes the used list as a third file of ``--level``. A used spare must be on the placement's spare list, in the layout with its master, and carry exactly the listed pin connections of the routed DEF. Every other spare is checked as before.
- The scan shift and floorplan checks count a used spare flop as a flop of its chain, and an unused one as a spare. The shift check also traces release 1.1's top netlist, and each chain must keep its length there plus the used flops on it.
- The floorplan check requires every net on a used spare's pin to be routed on Metal1 to Metal5, because the change keeps TopMetal1 and TopMetal2 as released.

``make trees-eco`` reads the final stage's reset tree, limit and clock reports of both layouts and the ECO's routed DEF.
It measures the clock pin slews in a timing session of the top alone at slow and fast (``scripts/clock_pin_slew.tcl``).

Results
-------

===================  ======  =====  =================================================================================
target               result  time   figures
===================  ======  =====  =================================================================================
``spares-eco``       pass    1 s    partition 480 spares; top 9 used as listed, 35 gates and 16 ties unused, 0 faults
``flat-timing-eco``  pass    254 s  24 passed, 0 failed (table below)
``tm2-spacing-eco``  pass    2 s    104 TopMetal2 polygons, none wider than 5 um
``utilization-eco``  pass    2 s    partition 66.8%, top contents 61.3%
``scan-shift-eco``   pass    13 s   507 of 507 flops on a chain, 3 spares apart, chain 6 one flop longer
``four-state-eco``   pass    41 s   12 of 12 (patched RTL, ECO synthesis, ECO final netlist)
``equiv-eco``        pass    2 s    equivalent, 59 outputs and 360 partition pins compared
``floorplan-eco``    pass    3 s    32 passed, 0 failed
``trees-eco``        pass    6 s    21 passed, 0 failed (table below)
===================  ======  =====  =================================================================================

The spare check prints what it judged:

::

   greengage_ec_eco: 4 groups, 44 spare gates and 16 ties listed, 60 found; 4324 logic cells, spares 1.02% of them
     9 used as listed in build/greengage_ec_eco/spares_used.tsv, 35 gates and 16 ties checked as unused
     used spare_02_flop0    sg13g2_sdfrbpq_1  6 pins as listed
     used spare_02_mux20    sg13g2_mux2_1     4 pins as listed
   PASS greengage_ec_eco: 0 faults in 60 spares (build/greengage_ec_eco/final.def)

The equivalence checker matched the flag to ``u_cfg_regs.refused_seen`` without being told.
The project's job compares registers by function, not by name, and needed no new option.
Paired one to one by name, which the project does not use, it left both the ECO and release 1.1 undecided.

Flat timing, worst slack in ns:

========  ======  =========  =========  ========  ========  ===========  ===========
mode      corner  setup 1.1  setup ECO  hold 1.1  hold ECO  removal 1.1  removal ECO
========  ======  =========  =========  ========  ========  ===========  ===========
func      slow    +0.629     +0.629     +0.363    +0.363    +1.267       +1.268
func      fast    +2.762     +2.761     +0.079    +0.081    +0.464       +0.465
shift     slow    +6.126     +6.128     +0.363    +0.363    +0.825       +0.824
shift     fast    +8.172     +8.173     +0.080    +0.082    +0.371       +0.363
capture   slow    +6.126     +6.128     +0.363    +0.363    +0.825       +0.824
capture   fast    +8.172     +8.173     +0.080    +0.082    +0.371       +0.363
========  ======  =========  =========  ========  ========  ===========  ===========

Recovery is +5.349 ns or more in every session of both.
The ECO adds 3 setup, 2 hold, 1 recovery and 1 removal endpoint in func.

Chains traced in the ECO top, flops of the top and the partition together:

=====  =====  ===========  =================
chain  flops  release 1.1  through
=====  =====  ===========  =================
0      1256   1256         u_pair0
1      1256   1256         u_pair0
2      1255   1255         u_pair1
3      1257   1257         u_pair1
4      1255   1255         u_pair2
5      1256   1256         u_pair2
6      1256   1255         the flag, u_pair3
7      1256   1256         u_pair3
=====  =====  ===========  =================

Reset trees and clk_sym:

============================================  ======  ===========  ============================
figure                                        corner  release 1.1  ECO
============================================  ======  ===========  ============================
clk_sym reset tree: sinks, levels, buffers            373, 5, 75   374, 5, 75
faults, every tree                                    0            0
leaf of spare_02_flop0/RESET_B                        \-           reset_sym_level5_34, 4 loads
spare_02_flop0/CLK slew (ns)                  slow    \-           0.036
spare_02_flop0/CLK slew (ns)                  fast    \-           0.016
worst clk_sym clock pin slew at the top (ns)  slow    0.139        0.139
worst clk_sym clock pin slew at the top (ns)  fast    0.059        0.059
clk_sym insertion from the port (ns)          slow    2.450        2.450
clk_sym insertion from the port (ns)          fast    1.050        1.050
clk_sym skew over the block (ns)              slow    0.342        0.342
clk_sym skew over the block (ns)              fast    0.145        0.145
============================================  ======  ===========  ============================

The check fails if the flag's clock pin slew exceeds the release's worst top clock pin slew at the same corner, and holds insertion and skew to the specification's 5.1 and 0.8 ns.
The final stage's limit report lists no violator in either layout.

Bad cases
---------

=======================  ===========================================================  =============================
target                   bad input                                                    rejected by
=======================  ===========================================================  =============================
``spares-eco-bad``       ``spare_02_flop0/CLK`` moved onto ``eco_refused_next``       the used spare's pin list
``spares-eco-bad``       unused ``spare_02_nor20/Y`` joined to ``eco_refused_clock``  the unused spare's output
``flat-timing-eco-bad``  2 pF on ``eco_refused_next`` in the slow SPEF                func slow setup -23.026 ns
``tm2-spacing-eco-bad``  two 10 um lines 3 um apart added to the ECO GDS              one TM2.bR violation
``utilization-eco-bad``  the ECO top beside a partition DEF at 89.4%                  the partition's range
``scan-shift-eco-bad``   the flag's successor fed from the flag's own scan input      trace, cover, length, shift
``four-state-eco-bad``   patched RTL without the reset of ``refused_seen``            cfg_out_data unknown
``equiv-eco-bad``        ``spare_02_nand20`` changed to a NOR2                        difference at cfg_out_data[6]
``floorplan-eco-bad``    the flag's successor fed from the flag's own scan input      506 of 507 flops on a chain
``trees-eco-bad``        the flag's RESET_B one level up, on ``reset_sym_level4_5``   the flag's leaf
=======================  ===========================================================  =============================

The utilization check holds only the partition to a range, so its bad case is the release's, run beside the ECO top.
The flat timing's bad case must end in a reported setup failure, so a stopped session does not count as a rejection.

Not run and open
----------------

- The landing checks (``make check``) do not run the ECO targets, since they do not build the ECO either.
- ``make trees-eco`` needs release 1.1's clock report, which ``make clock-report-top`` writes.
- The tree check expects the change to use one spare flop. A change that uses more must extend it.
- The equivalence run holds ``scan_en`` low and leaves ``scan_out`` to the shift check, as the release's does, so the flag's scan link is proved by simulation only.
