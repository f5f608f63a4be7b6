Design review
=============

The plan was reviewed against the requirements before any design work, by readers who had no part in it.
Each reader worked concrete cases through the plan and reported only faults that they could show with a failing case.
A second reading of the plan added three cases (S1 to S3).
The table keeps each case, its severity, the fix now in the specification, and the testbench run or layout run that covers it.
Run names are the testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Latency counted from the first register: with symbol delay 3 a symbol reached the subtractor 9 cycles after the port (limit 8), and with sample delay 1 a sample left 5 cycles after it (limit 4).
     - serious
     - Latency is counted port to port. Sum, subtract and saturate are one stage (S5) and there is no centre sample register, so tap 0 takes 5+d and the sample 3+s cycles.
     - ``latency`` (figures at d = 3, s = 1); placed timing of S4 to S5 and of the west register to S5
   * - R2
     - After a partition reset, reads issued up to five cycles before the write of address 312 returned unwritten words, and their taps 4-7 halves reached the estimate after the ready flag rose.
     - serious
     - Every read carries its own ready bit through S3, S4 and the P47/N47 chains, and each partial sum is zero while its bit is clear.
     - ``bypass`` (windows of addresses 308 to 312 held across the end of the first pass); gate-level runs from random memory contents
   * - R3
     - The gates closed one cycle after the last valid sample, so the last errors met stopped registers, and refresh moved during the drain against a model that paused.
     - serious
     - The drain lasts L + 5 cycles with LMS and refresh running, and the reference model performs the stop cycle by cycle.
     - ``lpi`` (stops at refresh positions 0, 311 and 312 at the largest loop delay, coefficient read-back)
   * - R4
     - Symbol histories kept across quiet subtracted echo of symbols sent before the quiet period, and every wake pulled the coefficients toward zero.
     - serious
     - Every symbol history, the chains, the tail pipeline and the estimates are cleared at the closing edge. Coefficients, tables and the refresh position are kept.
     - ``lpi`` (outputs after wake compared with the model)
   * - R5
     - A wake during the drain dropped symbols and gave the first valid sample 21 cycles after wake.
     - serious
     - Wake is honoured in every state and cancels a drain. The symbol presented with wake is accepted, and the free-running S0 hands it to the first gated edge.
     - ``lpi`` (wake in every drain cycle, the closing cycle and the next one; ``wake_to_valid_cycles``)
   * - R6
     - A reset of one domain alone in mid-transfer wrote 0 to a coefficient that the host never addressed, or left the two domains with different copies of a register.
     - serious
     - Registers live in clk_sym only. The held registers of the crossing have no reset, so a transfer completes exactly or not at all. ``cfg_in_ready`` is low while either domain is in reset.
     - ``reset_mgmt``, ``reset_sym`` and ``reset_both`` (each reset alone and both together in every clk_sym cycle of a write and of a read, then a read-back)
   * - R7
     - A symbol code outside -2..+2 folded to an unwritten address and fed undefined products to the tail and LMS.
     - serious
     - Such a code becomes 0 at S0 and sets a sticky status bit.
     - ``illegal`` (each illegal code at each window position and inside the tail span)
   * - R8
     - The partition's cells did not fit its area at 66% with the average cell size that the plan assumed.
     - serious
     - Area is budgeted from the kit's Liberty, sdfrbpq flops are used where Q_N is unused, and the outline is set from measured area at 66%.
     - first synthesis and placement, recorded in runs/
   * - R9
     - The macro read left 0.38 ns at slow with OCV, less than the 0.5 ns register skew allowed in a partition.
     - minor
     - The macro clock pins get their own branch, built 0.2 to 0.3 ns early, and the capture registers sit at the pins.
     - S2 to S3 timing after placement and after the clock tree
   * - R10
     - A partition width that is not a multiple of 0.48 um put the mirrored copies' pins off the top's tracks.
     - minor
     - Partition width is a multiple of 0.48 um and height of 3.78 um, placed on those grids.
     - floorplan check script; the top's router
   * - R11
     - A partition reset cleared its estimate registers at an arbitrary time while S5 of the running pairs sampled them.
     - minor
     - Boundary outputs are cleared at a clock edge by the partition's own synchronized reset.
     - ``reset_traffic`` (each partition reset in mid-traffic while the others run)
   * - R12
     - Negating a saturated table word (-32768) gave -32768.
     - minor
     - Saturation is symmetric.
     - ``fullscale``
   * - R13
     - A partition reset during quiet met two rules that contradicted each other.
     - minor
     - Gates stay closed in quiet, a reset released in quiet is taken at wake, and that partition drives zero estimates until its first refresh pass.
     - ``quiet_reset`` (a partition reset that starts and ends within quiet)
   * - S1
     - A raw partition reset just before a clock edge cleared registers asynchronously, so the estimate registers captured a half-cleared value while the other pairs' S5 used it.
     - serious
     - The partition's reset passes its synchronizer and two more flops, so it asserts and releases at clock edges. No register of the partition changes between edges.
     - ``reset_traffic``; recovery and removal timing of the partition reset tree
   * - S2
     - With a registered gate enable, S0 held the first symbol for an extra cycle after wake and the next symbol was lost; a wake during the drain lost the symbol presented with it.
     - serious
     - The gate enables decode the state register, which takes the registered wake, so the first gated edge ends the cycle after wake and S0 never holds. The symbol with wake is accepted in every state.
     - ``lpi`` (outputs compared with the model after every wake position, and the symbol taken with wake seen through its illegal-code flag)
   * - S3
     - A coefficient access to a partition in reset or in quiet never completed, and blocked every later packet.
     - serious
     - The configuration registers are on the free-running branch, coefficient accesses take a fixed three cycles, and an access is answered REFUSED while the controller is not in RUN or the partition reports reset during it. The drain outlasts any access in flight.
     - ``hazards`` (access during drain and quiet, to a partition in reset and reset during the access)
   * - S4
     - A rst_sym_n that fell after the clk_sym side had raised its acknowledge, but before the clk_mgmt side took it, left a stale acknowledge in the synchronizer. The host was told OK for a write that the reset had wiped, or given the value from before the reset.
     - serious
     - The clk_mgmt side takes an acknowledge only while its own view of rst_sym_n is released, so the held request is performed again after the reset. Found by the testbench, not by the review.
     - ``reset_sym``

Review of the metal-only ECO
----------------------------

The metal-only ECO of release 1.2 (the metal revision in ID and the refused flag in STATUS) changes the architecture of the top, so its plan was read in the same way before the change was made.
The reader had the requirements, the plan, the frozen design's interface, its configuration registers, its spare-cell record and its sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan answered a coefficient access replayed after rst_sym_n alone with REFUSED. The top releases its registers two edges after the release edge T1 and starts the replayed access at T4, and the partition raises pair_alive after P5. With P1 = T1 the answer is REFUSED, but a partition synchronizer that resolves one edge earlier (another clock tree, up to 0.8 ns of skew, the AND gate on its reset) gives pair_alive = 1 at T4, and the access is performed and answered OK with the flag at 0.
     - serious
     - The flag follows the answer alone. The interface names both outcomes as correct for a coefficient access, in release 1.1 and in release 1.2.
     - the replay test on the RTL and on the routed netlists of both releases, with the partition released one edge early for the second outcome; the ``reset_sym`` sweep accepts both
   * - E2
     - A flag flop on a leaf of the configuration registers would break clock slew and fanout. The nearest spare group is at least 375 um from the centre, about 60 fF on one leaf adds 55 to 140 ps of slew on a tree at 89 ps, and the leaves and the reset tree's leaves are at the kit's fanout of 8.
     - serious
     - The group's spare buf_2 is the flop's own leaf, fed from the net one level above the configuration registers' leaves, which has fanout room. The reset comes from a leaf of the clk_sym reset tree with at most seven loads.
     - clock-pin slew, skew and insertion measured again on the ECO layout; sign-off's clocks and electrical checks
   * - E3
     - Freezing the grid's layers froze Metal1, which every metal ECO changes: the top's grid has Metal1 followpins, and a used spare output gains a Via1.
     - serious
     - TopMetal1, TopMetal2 and their vias are frozen. The ECO's nets are routed with Metal5 as their top layer, and placement and base layers show that the change is made in metal alone.
     - the ECO configuration's frozen check
   * - E4
     - Dont_touch and the spare check stop the ECO. The spares, their ties and the reset tree's nets are dont_touch, and the spare check fails a spare whose input leaves its tie or whose output drives a net.
     - serious
     - The ECO stage lifts dont_touch only on what it changes, gives it back to the clock, reset and tie nets, and writes the list of the spares that it used, which the spare check then checks as connected.
     - the spare check and the reset-tree check on the ECO layout
   * - E5
     - The ECO's own targets (no cell added, removed or moved) are not in the locked limits.
     - minor
     - Not adopted. An ECO keeps the top's limits, so the locked file stays that of the top, and the targets stand as goals in the ECO's own sign-off configuration beside its frozen table.
     - the goals check of the ECO configuration

Review of the power recovery
----------------------------

The power recovery of release 2.0 (coefficient clock gates and the changes that the power breakdown supports) was read in the same way before the RTL was changed, against the requirements, the whole plan and the built release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Echo tap 0 is written with 0xF80000 (-524,288), LMS is on, and at the next valid edge its step is zero (h_0 = 0, an error in the dead zone, or the histories cleared after a wake). Release 1.2 loads sat(-524,288 + 0) = -524,287; a gate that opens only on a nonzero step leaves -524,288, and the read and later P03 values differ by one LSB. The same holds for NEXT words written with -8192 and for tail taps. The locked testbench writes these values only with echo LMS off.
     - serious
     - A word's gate also opens on E2 valid AND its LMS enable AND the word at its most negative value, which is exactly release 1.2's load condition (specification, section Coefficient clock gates).
     - ``make prove-coef-gating``: the gated table-coefficient and tail units equal release 1.2's at every register and output from reset, the gate modelled as a load enable, and the copy without the most negative term is refuted; ``make unit-coef-min``: every echo, tail and NEXT word written to its most negative value saturates at an LMS edge with a zero step, for either cause, and keeps it at idle edges, and the copy without the term fails
   * - P2
     - Coefficient gating cannot reach the target, and the goals did not add up. The coefficient flops' clock pins are about 3.5 mW of 58.3 mW and their gates are open at 55 to 80% of edges, so gating saves about 1 to 2 mW of the 5.9 mW needed; four partitions at 52.4 mW and the top's 6.6 mW give 216.2 mW, over the block goal of 215.8 mW.
     - serious
     - Every change is budgeted from release 1.2's measured breakdown and the workload's load rates before it is made, and the partition goal is 52.3 mW, so that the goals add up.
     - the run records "Power breakdown of release 1.2" (the breakdown, load rates and budget) and "Power recovery of release 2.0" (sign-off's figures by class and unit after each kept change, and the changes dropped); both goals are missed and stand in ``signoff/pending`` with their best figure and cause
   * - P3
     - The locked testbench cannot test the new enable logic. A mutant that ties a term of an enable high changes a register only in P1's state, which the testbench never makes, so it survives, and the testbench cannot gain a test.
     - minor
     - Survivors stay listed in ``signoff/pending`` with their reasons, and each survivor in the coefficient units is written into the word that it names and must fail the project's own unit tests or be proved equal to release 1.2's units. A survivor that no input sequence can tell apart is proved equivalent on its unit, or on the units up to the outputs that it can reach.
     - ``make coef-survivors`` (14 survivors of both levels' mutant runs: 12 fail the unit test of most negative words or the rail test, 2 are proved equal) and its bad cases; from release 2.1 the ``fullscale`` run of the testbench writes the same words at the block's ports (section Mutant survivors of release 2.1); ``make prove-reset-survivors``: survivors 28 (``u_coeff_access.index_q`` without reset) and 23 (word 0 of stage 1 of ``u_table_read.next_chain_q`` without reset) of the partition's run change no output in the functional modes, with the reset and clock free after a first reset, and its bad cases (a write-only index, the chain word reset to 8, and survivor 23 with ``scan_mode`` free) are refuted; the mutant reports of the recorded run
   * - P4
     - "Drop-in" ignored the clock arrival that chip integration balances to: 2.321 ns (slow) and 0.966 ns (fast) at the block's port registers in release 1.2. Gated words sit deeper in the partition's tree, and the top's registers follow the partitions' insertion.
     - minor
     - The arrival is measured at both corners and held within 0.1 ns of release 1.2's where the tree allows. A first 2.0 build read 2.455 ns at slow, since the top's balancing had put a delay cell on every top register; the balancing now fits the smaller gap of the two corners.
     - ``make clock-arrival`` (flat clock report of the routed top against release 1.2's figures, with three bad cases): 2.321 ns and 0.964 ns; the integration notes, section Clocks

Mutant survivors of release 2.1
-------------------------------

Release 2.1 gave the testbench new parts for the survivors of release 2.0's mutant runs, so that every survivor is caught by the testbench that sign-off runs or is proved equivalent.
The draws are sign-off's (30 over all modules and 20 in control logic at each level) and did not move, since the RTL is release 2.0's.
The bench has twelve runs at most and may not reach inside the design, so the new tests are parts of the ``fullscale``, ``latency`` and ``reset_traffic`` runs, and a survivor that shows only at a table wrapper's ports is answered by a proof.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - draw
     - mutant
     - caught by, or proved by
   * - ``ec_pair`` all 5, control 103 and 106
     - most negative term or step of a NEXT or tail word's enable and update changed
     - ``fullscale``: every echo, tail and NEXT word of every partition written most negative, read back, and moved at one update edge with a zero step and with one-step moves, each read compared with the model
   * - ``ec_pair`` all 14 and 16
     - the tail's upper limit bit 6 inverted, and bit 13 of the sum dropped from the lower compare
     - ``fullscale``: every word written next to both rails and moved one step across them
   * - ``ec_pair`` all 23
     - word 0 of stage 1 of ``u_table_read.next_chain_q`` without reset
     - ``make prove-reset-survivors``: no ``est`` output changes in the functional modes, because the synchronized reset always spans a clock edge. In scan mode a reset pulse that meets no edge shows it, which the specification's 40 ns pulse excludes. It stays a survivor of sign-off's draw.
   * - ``ec_pair`` all 28
     - ``u_coeff_access.index_q`` without reset
     - ``make prove-reset-survivors``: no output of the access unit changes, since the index loads at the edge of every request that reads it. It stays a survivor of sign-off's draw.
   * - ``ec_pair`` control 107
     - the tail's most negative compare stuck at 1 in a word's load enable
     - ``make coef-survivors``: proved equal to release 1.2's units, since the added load has a zero step. It stays a survivor of sign-off's draw.
   * - ``greengage_ec`` all 1 and 24, control 91, 95, 97, 105 and 109
     - terms of the NEXT and tail words' load enables stuck or changed
     - ``fullscale``, as the partition's 5
   * - ``greengage_ec`` all 4, control 103
     - a refresh digit constant bit and a digit register bit
     - ``make prove-refresh-digit``: equivalent on the refresh unit. They stay survivors of sign-off's draw.
   * - ``greengage_ec`` all 22
     - a history bit stuck at 1 in a tail word's ``moving`` term
     - ``make coef-survivors``: proved equal to release 1.2's units. It stays a survivor of sign-off's draw.
   * - ``greengage_ec`` all 25, control 98
     - the write skip stuck at 0 inside ``ec_table_ram``, so the macro writes every word
     - ``make prove-write-skip``: a skipped write's word equals the stored word, so a write that is not skipped stores the same word and no read changes. No port of the wrapper shows them. They stay survivors of sign-off's draw.
   * - ``greengage_ec`` all 30
     - bit 0 of the refresh's quiet count inverted, so the skip never starts
     - ``make prove-write-skip`` as 25, since every write then stores the refresh's word; ``make unit-write-skip`` fails on a skip that never starts. It stays a survivor of sign-off's draw, because the bench may not watch the wrapper's ``write_skip``.

Mutant survivors of release 3.0
-------------------------------

Release 3.0's RTL differs from release 2.1's in the table wrapper alone, so sign-off drew its mutants again.
The scores come from the whole sign-off runs of commits c32b751 and ed7f039, which drew the same mutants: ``ec_pair`` 28 of 30 (one more proved equivalent by sign-off, one set aside) and 19 of 20 in control logic; ``greengage_ec`` 27 of 30 and 18 of 20 (one set aside in each).
Sign-off sets aside, and draws again, a mutant that changes only a RAM's idle pins, unused reads or order of words, or scan mode.
Every survivor is one of release 2.1's, matched by the change it makes, and none is new in the banked wrapper.

.. list-table::
   :header-rows: 1
   :widths: 14 20 38 28

   * - draw
     - release 2.1's
     - mutant
     - caught by, or proved by
   * - ``ec_pair`` all 23 and 28
     - 23 and 28
     - ``u_table_read.next_chain_q`` and ``u_coeff_access.index_q`` without reset
     - ``make prove-reset-survivors``, as in release 2.1
   * - ``ec_pair`` control 109
     - control 107
     - the tail's most negative compare stuck at 1 in word 29's load enable
     - ``make coef-survivors`` (case ``pair_control_107``), proved equal
   * - ``greengage_ec`` all 4, control 104
     - all 4, control 103
     - a refresh digit constant bit, and bit 2 of digit 3's register stuck at 0
     - ``make prove-refresh-digit``
   * - ``greengage_ec`` all 22
     - all 22
     - a history bit stuck at 1 in a tail word's ``moving`` term
     - ``make coef-survivors`` (case ``top_all_22``), proved equal
   * - ``greengage_ec`` all 26, control 98
     - all 25, control 98
     - the write skip stuck at 0 in one wrapper's write enable, so its banks write every word
     - ``make prove-write-skip``; ``make unit-table-banks-survivors`` (case ``skip_stuck``) fails at the enable pins
   * - ``greengage_ec`` control 102, set aside
     - new
     - the 256-word bank's read enable stuck at 1, so both banks read at every edge of a high code
     - ``make unit-table-banks-survivors`` (case ``idle_read``) fails at the enable pins; no port shows it, only the power

Release 2.1's survivor 30 (the quiet count's bit 0 inverted, so the skip never starts) is not drawn in release 3.0; ``make unit-write-skip-survivors`` runs that change through the write skip test, which fails at power-up.
Sign-off reads none of the project's own tests, so these stay survivors of its draws, within its bars.

Review of the banked tables
---------------------------

Release 3.0 holds each table in a bank of 256 words and a bank of 64 words in place of its 512x32 macro (specification, sections Table RAM wrapper and Floorplan).
The review of that change found five cases.
Figures come from the recorded run of commit ed7f039 and the run records named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Each outer bank stands on the partition's edge behind its inner bank, and no routing layer crosses a macro from north to south (the macros block Metal1 to Metal4, and Metal5 runs east to west). The outer bank's nets had no way to the logic.
     - serious
     - A pin channel between the banks, with two rows against the inner bank's back and the rest kept free, and corridors beside the stacks where the outer nets turn to the logic. A trial global route of the placed partition set the channel and corridor widths. The fallback of keeping the north-west table's 512x32 macro was not needed.
     - the run record "Trial global route of the banked floorplan" (``make trial-route-pair``): overflow from 132 tracks to 0 with a 34 um south-west channel and a 33 um north corridor; the routed partition's router DRC (0 markers), sign-off's DRC and LVS at the partition (pass), and the outer banks' read paths at slow (0.55 ns at worst, run record "Layout of the banked partition")
   * - B2
     - With ``MEN`` and ``REN`` of a bank driven by one decode, a power check that takes ``MEN``, ``WEN`` and ``REN`` as independent prices each read at the square of its share, and would have read about 6.4 mW a partition low.
     - serious
     - One driven enable a port and bank: ``B_REN`` and ``A_WEN`` from the bank decode, ``B_MEN`` and ``A_MEN`` tied high, ``A_REN`` and ``B_WEN`` low. ``MEN`` high with ``REN`` and ``WEN`` low is no operation, which the kit's Liberty prices at 0 pJ.
     - ``make unit-table-banks``, the enable unit test, which must fail on both banks enabled and on a skipped write that enables a bank (``make unit-table-banks-bad``, seven cases); sign-off's per-instance macro power against the budget's per-bank figures, run record "Power of the banked tables": 5.961 to 5.994 mW a 256-word bank against 5.838 mW, 1.283 to 1.316 mW a 64-word bank against 1.153 mW, 50.54 mW a partition
   * - B3
     - The wrapper's equivalence proof fails on codes 313 to 511, because the 64-word bank decodes bits 5..0 alone and these codes share its words, while the 512x32 macro gave each code a word of its own.
     - minor
     - A proved bound on the fold's output and the refresh digit proof's bound (the refresh address at most 312) are assumed by the wrapper's equivalence proof.
     - ``make prove-table-banks`` (fold bound and wrapper equivalence by k-induction, the capture after a reset included) and ``make prove-table-banks-bad`` (codes above 312, the bank on code bit 7, a reset bank bit, a wrong fold and illegal symbols refuted); the equivalence checker proves the wrappers equal from reset with the bound in front of both (``make prove-table-banks-checker``, with its bad cases)
   * - B4
     - The read enable's setup had been counted as free slack on the paths into the macros, which pay for the macro clock's lead over the capture registers.
     - minor
     - ``REN``, with 0.24 ns of setup at slow, is the driven pin. The macro clock's lead is reduced only once the enable and address paths are timed.
     - ``make macro-paths``, run record "Layout of the banked partition": ``B_REN`` 0.84 ns, the read addresses 0.77 ns and the reads 0.55 ns at worst at slow, so the lead (0.21 to 0.37 ns) was left as it was
   * - B5
     - The 64-word bank's ``VDDARRAY!`` band is 21.46 um high, so a Metal5 strap pattern on a fixed offset could miss it.
     - minor
     - Each 64-word bank's straps are set from its band, which a query of the placed pin shapes finds, so that a VDD strap lies inside the band.
     - sign-off's grid and IR checks at the partition (pass, drop within the limit); the strap lines of the floorplan report (``make floorplan-pair``), which put each 64-word bank's VDD strap on the band's middle

Review of the memory test
-------------------------

Release 4.0 adds a memory test of the 24 table banks, one controller a partition that runs March C- through each wrapper's functional ports (specification, section Memory test; interface description, section Memory test registers).
The review of that change found seven cases.
Run names are the testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - March words reached the estimates. The refresh and the reads ran on under the March, so a read still marked ready returned a March word in place of a table word, which reached the echo and NEXT estimates of every pair and, through their errors, the LMS.
     - serious
     - The refresh restarts at the test's start edge as after a partition reset, with the coefficients kept, and is held there until the March ends. The read issued at the start edge already carries a clear ready bit, so every read from that edge on contributes 0 until the refill pass has set the first-pass flag, and the LMS of all four partitions is held over the test.
     - the model and the testbench compare the outputs during and after the March, in ``memtest_modes`` and ``memtest_inject``
   * - M2
     - Bits 31:30 of the 16 NEXT banks are not tested. The NEXT wrappers are 30 bits wide, so the test writes those bits 0 and never reads them, and a fault there is not found.
     - minor
     - Kept, because testing them would add four nets to each outer NEXT bank's pin channel, which is full, and the function never reads them. The specification and the integration notes state that they are written 0 and not tested.
     - the unit test's fault list at bits 29 and 0 of a NEXT bank and its bit-31 case (``make unit-table-test``)
   * - M3
     - The first-pass flag was set again after a March that left the refresh held at address 312. The write of 312 alone set the flag at the first edge after the March, and the reads of every other address were marked ready while they still held March words.
     - serious
     - M1's restart. The refresh leaves the March at address 0 with ``write_valid`` clear, and the flag is set only by the refill's own write of 312, 314 edges after the March ends.
     - ``memtest_modes``, with starts at refresh positions 0, 311 and 312; ``make prove-refresh-digit`` and ``make prove-write-skip`` with the start left free
   * - M4
     - The bench could not hold the new runs. It already had the twelve runs that its limits allow, so the memory test's runs had no place.
     - minor
     - Runs are merged, each sequence and each check unchanged.
     - sign-off's bench check (twelve runs at most, under 40 s together) and the run list of each level
   * - M5
     - The two banks of a table cannot be tested in parallel. A wrapper has one address a port, ahead of the bank decode, and one capture register behind the bank select, so a second bank's read had no path to a compare.
     - minor
     - Each table is tested as one memory of 320 words, codes 0 to 255 in the 256-word bank and 256 to 319 in the 64-word bank, which sets the March at 10 x 320 edges a background.
     - the unit test's faults at codes 0, 255, 256 and 319 (``make unit-table-test``)
   * - M6
     - The select costs more than planned. The 2:1 select ahead of the bank decode lies on the addresses, the data and the driven enables into the macros, whose paths pay for the macro clock's lead over the capture registers.
     - minor
     - The macro clock's lead is timed again with the select in place.
     - the setup paths into the macros at slow (``make macro-paths``) in the layout run record of release 4.0
   * - M7
     - Controller mutants could pass the port-only bench. On sound tables a controller that skips a compare, a fail bit or an element still ends with done set and MEMFAIL at 0, which is all that the block's ports show of a passing test.
     - serious
     - Injection by bank, code and bit inverts one expected bit at every read of its code, so the bench can make each fail bit and field of the first-fail record take a value that it checks at the ports. The record names the code, bank, bit, element and background of the first mismatch.
     - sign-off's mutant draws at both levels (bars 26 of 30, and 14 of 20 in control logic): 29 and 20 at ``ec_pair``, 27 and 19 at ``greengage_ec`` in the recorded run of commit 05cf0f2, with a test or proof of its own for each survivor (section Mutant survivors of release 4.0)

Testbench runs of release 4.0
-----------------------------

Release 4.0 adds the runs ``memtest_inject`` and ``memtest_modes``, and the bench has twelve runs at most, so five of release 3.0's runs are now the parts of two runs.
The parts run in the order given, each from every reset at once and with the bench's settings and random seed as at power-on, so that each keeps the sequence and checks of the run that it was.
A count that a part checks, such as the samples predicted, starts again from 0 in each part, and the run's summary line adds the parts up.
No check was removed or weakened.
Two checks follow release 4.0's registers: the ID reads 0xEC1027, and ``hazards`` looks for ADDRESS answers at 0x0008 and 0x0009 in place of 0x0005 and 0x0006, which are now registers.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - run
     - parts, release 3.0's runs
     - bench tables and other users
   * - ``reset_sweep``
     - ``reset_mgmt``, ``reset_sym``, ``reset_both``
     - the sweep tables tell the parts apart by the reset named in each row; the gate-level table reads the one run
   * - ``bypass_illegal``
     - ``bypass``, ``illegal``
     - none

Mutant survivors of release 4.0
-------------------------------

Release 4.0's RTL adds the memory test, so sign-off drew its mutants again (review case M7).
The scores come from the recorded run of commit 05cf0f2: ``ec_pair`` 29 of 30 (two more proved equivalent by sign-off, one set aside) and 20 of 20 in control logic; ``greengage_ec`` 27 of 30 (one set aside) and 19 of 20 (one proved equivalent, one set aside).
A draw of commit 6d2e491 left one more survivor at the top, the fail bits' clear at the test's start stuck off in partition B; ``memtest_modes`` now starts B again after a failing test and reads MEMFAIL during the new test, and that change fails both memory test runs.
Every survivor below has a test or proof of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - draw
     - mutant
     - caught by, or proved by
   * - ``ec_pair`` all 28
     - word 0 of stage 1 of ``u_table_read.next_chain_q`` without reset
     - ``make prove-reset-survivors``, case ``stage1_no_reset``, as in release 2.1
   * - ``greengage_ec`` all 0
     - the memory test's start register ``u_table_test.start_q`` without reset, in partition D
     - ``make prove-reset-survivors``, case ``start_no_reset``: no output of the controller changes, ``restart`` in reset aside, behind the partition's synchronizer with resets of 40 ns and the top's rules on its start register; with the start pin free the bad case is refuted
   * - ``greengage_ec`` all 5
     - a refresh digit constant bit inverted
     - ``make prove-refresh-digit``, which now takes the refresh's hold as a free input, as release 2.1's survivor 4
   * - ``greengage_ec`` all 26
     - a history bit stuck at 1 in a tail word's ``moving`` term
     - ``make coef-survivors``, as release 2.1's survivor 22
   * - ``greengage_ec`` control 103
     - the write skip stuck at 0 inside ``ec_table_ram``
     - ``make prove-write-skip``, run with the test's start free, and ``make unit-table-banks-survivors``, as release 2.1's survivor 98

Review of the partition clock tree plan
---------------------------------------

Release 4.1 lays release 4.0 out again with the partition's clock tree built to a written plan (specification, section Clocks, "Partition clock tree").
The plan's first version, which also asked for power, was read against the requirements, the plan and release 4.0's run records, and four cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The power goal could not be reached with the levers listed. It asked 0.40 mW off release 4.0's 51.44 mW a partition from the tree, density, hold buffers and sizing, where the idle test logic was already inside its budget, a denser placement had drawn more in release 2.0, the hold buffers serve the macros' inputs, and the longer tree had cost little; the block goal was also below four such partitions and the top.
     - serious
     - Power is not a lever of release 4.1. The goals of 52.3 and 215.8 mW stay, and power is reported against release 4.0.
     - sign-off's power at both levels on the routed layouts of the recorded run, with the breakdown by unit and clock buffers against release 4.0 (run record "Partition clock tree plan", section Power)
   * - C2
     - The stability test could not show stability. A second placement start or a moved spare cell moves no clock sink, so such builds agree by construction, and the goal mixed the tree stage's estimate with sign-off's mean.
     - serious
     - Stability is shown on the memory test units of commits 3e9b3cc and 6d2e491 and on release 4.0's, each laid out through routing by release 4.1's scripts, with sign-off's means within 0.05 ns and the tree stage's estimate beside each.
     - ``make clock-stability`` (0.968, 0.950 and 0.944 ns, a spread of 0.025 ns, in the recorded run of commit b874950) and its bad case ``make clock-stability-bad``, release 4.0's placement and tree scripts on the same netlists (1.230, 1.248 and 1.102 ns, a spread of 0.146 ns, commit 69733d4)
   * - C3
     - The RTL was declared both frozen and open, and release 4.0's last change to three gate enables had moved the tree by 0.15 ns at one root.
     - serious
     - Release 4.1 changes the layout only. An RTL change would lift the freeze as the README records, with a reason from a report, and the stability builds would run again.
     - sign-off's equivalence of the final netlists to release 4.0's RTL at both levels, ``make equiv-pair`` and ``make equiv-top``, and the README's freeze line (the RTL is unchanged since commit 64b4790)
   * - C4
     - Power would have been judged where sign-off sees no wires, since its power check runs on the final netlist with extracted parasitics and the rise being chased was wire switching.
     - serious
     - With power no longer a lever, each layout change is judged at placement and global route by overflow and timing, and power is read on routed layouts only.
     - the run record's power table, from sign-off's power check on routed partitions only

Mutant survivors of release 4.3
-------------------------------

Release 4.3's RTL adds the configuration decoder's retiming flop at the top, so sign-off drew the top's mutants again.
The scores and numbers come from the recorded run of commit c9d1887: ``ec_pair`` 29 of 30 (two more proved equivalent by sign-off, one set aside) and 20 of 20 in control logic (one more proved), as in release 4.0; ``greengage_ec`` 26 of 30 (one set aside) and 19 of 20 (one proved equivalent, one set aside).
The draw numbers its mutants again in each run, so a survivor of release 4.0 may carry another number here, and the release run of the same commit numbered the partition's survivor 30 and the top's control survivor 104, with the same mutants surviving.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - draw
     - mutant
     - caught by, or proved by
   * - ``ec_pair`` all 28
     - ``u_table_read.next_chain_q`` without reset, as release 4.0's survivor 28
     - ``make prove-reset-survivors``, as in release 4.0
   * - ``greengage_ec`` all 0
     - the memory test's start register ``u_table_test.start_q`` without reset, in partition D
     - ``make prove-reset-survivors``, case ``start_no_reset``, as in release 4.0
   * - ``greengage_ec`` all 5
     - a refresh digit constant bit inverted
     - ``make prove-refresh-digit``, as in release 4.0
   * - ``greengage_ec`` all 18
     - the first stage of the request synchronizer ``u_cfg_regs.u_req_sync`` without reset, which keeps a request held across ``rst_sym_n`` and so starts its replay one clk_sym edge early
     - ``make replay-rtl``: its early cases (partition released an edge ahead) are then answered REFUSED, where OK is expected; ``make replay-bad`` runs them on the RTL with ``tests/faults/req_sync_first_stage_free.patch`` and requires both to fail
   * - ``greengage_ec`` all 26
     - a history bit stuck at 1 in a tail word's ``moving`` term
     - ``make coef-survivors``, as in release 4.0
   * - ``greengage_ec`` control 103
     - the write skip stuck at 0 inside ``ec_table_ram``
     - ``make prove-write-skip`` and ``make unit-table-banks-survivors``, as release 4.0's control survivor 103
