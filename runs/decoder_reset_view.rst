The configuration decoder's view of rst_sym_n
=============================================

Release 4.3 mends a reset that reached logic between clock edges: the packet decoder (``ec_cfg_packet``, clk_mgmt) took its view of ``rst_sym_n`` from the clk_mgmt synchronizer's second stage, which ``rst_sym_n`` clears at once, and used it in ``cfg_in_ready`` and in the load enables of its state, count, request, collected bytes, held request and response registers.
An ``rst_sym_n`` that fell between two clk_mgmt edges therefore changed those enables inside the registers' capture windows, and each register could take the old or the new value at the next edge, bit by bit: a retrain during a transfer could leave the decoder in WAIT with req low and no answer until ``rst_mgmt_n``, answer a read with the previous transfer's data, or split the byte count and parse every later packet out of frame.
The simulations of the testbench could not show it, since with no delays every register takes the new value.

This record gives the mend, the try that failed, the test and the check that now hold it, and the layout that carries it.

The mend
--------

A retiming flop without reset, ``rst_sym_mgmt_n``, samples the synchronizer's output (after its scan bypass), and the decoder reads only that flop (``rtl/greengage_ec.sv``).
The view then falls at a clk_mgmt edge: the first after ``rst_sym_n`` falls, or the second where the fall meets that edge's setup window and the flop settles to the old value; it rises at the third clk_mgmt edge after ``rst_sym_n`` rises.
The specification (section Configuration crossing), the interface description (sections Configuration packets and Where requests meet) and the integration notes (section Resets) state this timing.

Up to the edge at which the view falls, the decoder may still take an acknowledge that the clk_sym side raised before the reset; the held status and read data have no reset, so the answer is the access's own.
What must not happen is that the clk_sym side, out of reset again, samples req still high and performs the same request a second time.

Two retiming flops, the first try
---------------------------------

The first build of the mend retimed the view through both of ``ec_reset_sync``'s retiming flops (``RETIME`` 1, as in the partitions).
The reset sweep of the testbench (``+test=reset_sweep``, in the simulator) then failed at offsets 19 to 22 of the write sweep and 19 to 21 of the read sweep: the decoder took the acknowledge given before the reset 44.7 to 63.3 ns after the fall, at the second clk_mgmt edge, while the clk_sym side, released after the 40 ns pulse, had already sampled req high and started the held request again.
That second access was refused (the partition still in reset) and set STATUS[14] after an OK answer, and a write answered before the reset was performed again after it.
With two flops the last acknowledge can come two clk_mgmt periods after the fall, 80 ns, while the clk_sym side samples req again from the third clk_sym edge after the release, 56 ns after the fall at the shortest.
With one flop it comes at most one period after the assertion reaches the synchronizer; the SDC now bounds that path to 8.0 ns (was 40.0 ns, shared with ``rst_mgmt_n``), so req is low before the clk_sym side can sample it.
The flop's output has the rest of its 40 ns period to settle before any decoder register reads it.

Tests
-----

- The testbench checks that ``cfg_in_ready`` changes only at a rising clk_mgmt edge, or at once when ``rst_mgmt_n`` falls, and that it is low while ``rst_mgmt_n`` or the modelled view of ``rst_sym_n`` is asserted; the reference model has the retiming stage; the reset sweep takes a response loaded up to the view's falling edge as the access performed before the reset, and a request taken up to that edge as one held across it.
- ``tests/faults/async_decoder_view.patch`` puts the old connection back. On it the simulator's ``reset_sweep`` and ``reset_traffic`` runs fail with "cfg_in_ready changed to 0 between clk_mgmt edges" (``workload`` passes); sign-off's fault entry requires the bench to fail on it.
- ``make reset-reach`` (``scripts/reset_reach.py``, ``flow/reset_reach.mk``) follows every raw reset through each level's RTL, read to single-bit gates with the partitions, memories and kit cells as black boxes, and fails on any register data or enable pin, black box input or output port that a reset reaches through logic, unless the register is cleared at once by the same resets, samples the net directly, or is named with its reason in ``tests/reset_reach/allowed.toml``.
  On the mended RTL the partition has no finding (one register cleared, one sampled: its synchronizer's first retiming stage), and the top has 399 registers cleared, 3 sampled (``rst_sym_mgmt_n`` and the acknowledge and request synchronizers' first stages) and 553 pins allowed in seven entries, each with its reason: the held request on ``rst_mgmt_n`` and the held response on ``rst_sym_n``, the partitions' raw reset pins and their inputs from top registers that ``rst_sym_n`` clears, the clock gates' enables, and the configuration and sample outputs.
  On the RTL with the fault patch it fails with 104 findings, the decoder's state, count, request, collected bytes and response registers and ``cfg_in_ready`` among them (``make reset-reach-bad``, with a stale entry and an unreadable input as the other two bad cases).
  At every other pin that a reset reaches through logic, the allowed list gives the reason why the value taken at the edge of an assertion is never used, so the decoder was the one place to mend.

The layout
----------

The top is laid out again from the mended RTL with release 4.2's floorplan, scripts and settings; the partition's RTL, netlist and layout are release 4.2's, and the partition's views built in the run below equal the committed ones byte for byte.
Sign-off counts 2,521 synthesized cells at the top (release 4.2: 2,526), and the routed top has 4,972 logic cells in 75,031 um2 (release 4.1's layout, which release 4.2 kept: 4,992 in 75,887 um2).

The recorded run of commit c9d1887 (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder, 7561 s, beside the landing checks of the same commit) ended in SIGNOFF PASS at ``ec_pair`` (31 checks passed) and at ``greengage_ec`` (32 passed), and every own check and bad case passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 4.2 (commit 11f4d0d)
     - release 4.3 (commit c9d1887)
   * - top setup at slow, hold at fast (sign-off)
     - +0.637 ns, +0.109 ns
     - +0.353 ns, +0.122 ns
   * - flat block setup at slow, hold at fast, every mode (``make flat-timing``)
     - +0.641 ns, +0.132 ns
     - +0.351 ns, +0.129 ns
   * - partition setup, hold, power
     - +0.354 ns, +0.132 ns, 51.36 mW
     - the same
   * - block power at 125 MHz, typical (goal 215.8 mW)
     - 212.69 mW, the top's own cells 7.25 mW
     - 212.54 mW, the top's own cells 7.09 mW
   * - clk_sym over the block, skew and insertion, slow and fast (``make clock-report-top``)
     - 0.442 / 2.599 ns, 0.247 / 1.152 ns
     - 0.439 / 2.537 ns, 0.245 / 1.131 ns
   * - mean clk_sym arrival at the top's port registers (``make clock-arrival``, within 0.1 ns of 2.321 and 0.966 ns)
     - 2.347 ns, 0.996 ns
     - 2.400 ns, 1.013 ns
   * - block view check (``make view-check-top``)
     - 168 of 168, at most 0.014 ns
     - 156 of 156, at most 0.0104 ns
   * - power under the memory test run (``make power-memtest``)
     - partition 29.37 mW, the top's own cells 6.64 mW
     - partition 29.37 mW, the top's own cells 6.50 mW, about 124.0 mW for the block
   * - mutants caught, all (control)
     - partition 29 (20), top 27 (19)
     - partition 29 (20), top 26 (19)

The top's setup margin fell by 0.28 ns.
Its worst path at slow, which is also the flat block's, runs from ``u_cfg_regs.control_echo_q`` through a nor2b, a buf_2 and a buf_1 that repair placed on the LMS enable net, to partition C's ``echo_lms_enable``; the buf_1 drives its far load in 0.958 ns with a 0.97 ns slew (``runs/paths/greengage_ec_func_slow.txt``).
The new flop is not on it; the net's buffers follow the new placement. In release 4.2 the worst path at slow was the cancel stage's sum from partition B's NEXT estimate (``u_cancel.centre_sample[34]``), and the LMS enable path was not the worst.
The path meets the limit, and the layout was not repaired further.

The top lost one mutant catch: sign-off's draw at the top is new, since the RTL changed, and its survivors are listed with the test or proof that answers each (design review, section Mutant survivors of release 4.3).
Survivor 18, the request synchronizer's first stage without reset, is a register that the testbench did not tell apart from the mended design; ``make replay-rtl`` does, and ``make replay-bad`` now runs it on that mutant.

In the same checkout, ``signoff run ... --release`` at each level ended in SIGNOFF PASS at ``ec_pair`` (32 checks passed, record 20 of 20) and at ``greengage_ec`` (33 passed, record 20 of 20), in 975 s and 1224 s side by side, DRC and LVS included; its mutant draws left the same survivors, numbered 30 at the partition and 104 in the top's control draw.

A first recorded run, of commit cd7a1d2 (the same RTL, flow and layout scripts, without the third replay bad case), reached the clock tree stability check with the same figures in sign-off's record; the machine was then shut down, and its build was lost.
