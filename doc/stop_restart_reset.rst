Stop, restart and reset
=======================

The block stops the gated branches of clk_sym in LPI quiet and restarts them on wake, and it takes three reset ports, ``rst_mgmt_n``, ``rst_sym_n`` and ``rst_pair_n[p]``, alone or together and at any time.
A stop must keep the coefficients, the tables, the first-pass flag and the refresh position, and clear every symbol history at the closing edge.
A reset must leave a transfer between the clocks performed exactly or not at all, and a partition reset must leave the other partitions running.
The specification gives the rules (sections Clocks, Resets, LPI quiet and wake, and Configuration crossing), and the interface description gives the outcome where a reset meets a transfer (section Where requests meet).

These notes collect what the testbench shows of that behaviour on the RTL.
The tables below are generated from the run logs.
They were made by ``make bench-report`` on commit 5f6ec93 with uncommitted bench changes.

What the bench compares
-----------------------

Every run drives the design and the reference model with the same inputs.
Their outputs are compared in every clk_sym cycle and just before every clk_mgmt rising edge, and the first difference ends the run:

- ``dec_sample0`` to ``dec_sample3`` and ``dec_sample_valid``
- ``cfg_in_ready`` and ``cfg_out_valid``
- ``cfg_out_data``, once a response has been loaded

The bench does not look inside the design, so the state that a stop must keep is compared through these ports.

==================  ===========================================================================  ====================
state               how it reaches the ports                                                     runs
==================  ===========================================================================  ====================
coefficients        read through the configuration port after each stop, and the response        ``lpi``
                    compared byte by byte with the model and, where LMS is off, with the
                    value written before the stop
tables              every cancelled sample holds the words of one read per partition (P03 and    every run
                    N03 of this read, P47 and N47 of the read four cycles earlier)
refresh position    a tap written shortly before a stop leaves old and new words in the table,   ``lpi``
                    and the reads after wake show which address the refresh went on from
first-pass flag     a partition that lost it gives zero table terms for a whole pass             ``lpi``, ``quiet_reset``
==================  ===========================================================================  ====================

The bench also works from the specification on its own.
It predicts ``dec_sample_valid`` in every cycle from its model of the LPI controller and of the reset synchronizers.
In the runs that print a count of predicted samples, it also predicts each cancelled sample from the coefficients, the cycle in which each table word was computed and the symbol history.
The prediction is made only where every coefficient is known, so it is left out while LMS moves the coefficients, while a coefficient write is in flight, for 70 cycles after a stop (the tail span), and for reads next to a partition's release.
The model covers those cycles.

LPI stop and wake
-----------------

Run ``lpi`` sends a quiet request, as a single cycle or held until wake, and a wake request a chosen number of cycles later.
We try every drain cycle, the closing cycle, the first quiet cycle and three later ones, at the largest loop delay and at L = 0.
The controller's state at wake is the bench's own model of it, which the valid prediction checks in every cycle.
The first valid sample is measured on ``dec_sample_valid``.
The run fails if a wake gives its first valid sample other than 3 + s cycles after it, or later than 16.

.. include:: stop_restart_reset_bench.rst
   :start-after: .. table lpi_wake
   :end-before: .. end lpi_wake

Because the drain is cancelled by wake and S0 runs on the free clock, every case gives its first valid sample after 3 + s cycles, 4 in the worst case against the limit of 16.

State across a stop
-------------------

Two stops at L = 8 run with LMS off and every coefficient known, so the predictor checks each sample from 70 cycles after wake.
The write of one tap starts 140 cycles before the closing edge, and the stop is placed at a chosen refresh position.
At that edge the partition's tables hold new words behind the refresh position and old words ahead of it.
After wake we count the reads of words computed before the closing edge, both old and new, among the predicted samples of one refresh pass.
The run fails if fewer than 200 of the 260 samples are predicted, if no old or no new word was read, or if a coefficient reads back other than written.

.. include:: stop_restart_reset_bench.rst
   :start-after: .. table lpi_state
   :end-before: .. end lpi_state

Three more stops run at L = 31 with LMS moving the coefficients, at the refresh positions 0, 311 and 312 next to the counter's wrap.
There the model alone judges the samples and the four coefficients read after wake.

.. include:: stop_restart_reset_bench.rst
   :start-after: .. table lpi_stop
   :end-before: .. end lpi_stop

Resets against a transfer
-------------------------

Runs ``reset_mgmt``, ``reset_sym`` and ``reset_both`` pulse the reset for 40 ns, the minimum of the specification, during a coefficient write and then a coefficient read.
The pulse starts in each clk_sym cycle from the last request byte but one until the port is idle again, at a position in the cycle that changes from case to case.
Each case is followed by a read of the coefficient, so a write that was performed shows as the new value.
Every case must end as the interface description allows, and the table counts the outcomes.

.. include:: stop_restart_reset_bench.rst
   :start-after: .. table reset_sweep
   :end-before: .. end reset_sweep

No case left a value other than the old one, the new one or the 0 of a reset.
After ``rst_sym_n`` alone every transfer was answered.
A request whose last byte was taken after the reset fell found the partitions out of reset (a write left its new value, a read returned 0).
A request taken before the fall and answered after it was started again as the partitions left reset, and was refused in every case, because the top's and the partitions' synchronizers release at the same edge in simulation.
The interface also allows such an access to be performed once and answered OK, and the testbench accepts either outcome.
The replay test makes the OK outcome by releasing partition C's reset pin one clk_sym edge ahead of the top (``make replay-rtl``, ``make replay-top``).

Run ``hazards`` does the same with ``rst_pair_n[2]`` against sixteen coefficient accesses to partition C, writes at the odd offsets and reads at the even ones.
An access is answered OK when it completes before the partition reports reset or starts after the partition is out of reset again, and REFUSED otherwise.

.. include:: stop_restart_reset_bench.rst
   :start-after: .. table pair_access
   :end-before: .. end pair_access

Every write answered OK here completed before the reset, so the coefficient was 0 after the pulse in every case.

Resets in traffic
-----------------

Run ``reset_traffic`` applies each reset in mid-traffic, with symbols, samples and configuration traffic running.
From the first partition reset on, the predictor checks the samples wherever the coefficients are known.

.. include:: stop_restart_reset_bench.rst
   :start-after: .. table reset_event
   :end-before: .. end reset_event

Retrain
~~~~~~~

In the same run the four partitions are reset one at a time, each for 40 ns, while the others run.
Each partition has its coefficients written again after its release and finishes its first refresh pass before the next one is reset.
Over that window the model compares every output, and in each predicted sample the predictor checks the running partitions' echo and NEXT terms for all four pairs, together with the reset partition's zero terms.
The running partitions' coefficients are read back unchanged, ``dec_sample_valid`` must stay high, and STATUS must show every partition ready again at the end.
The reset partition's NEXT terms into the running pairs fall to zero while it retrains, as the specification requires, so those pairs' samples change by that term and by nothing else.

.. include:: stop_restart_reset_bench.rst
   :start-after: .. table retrain
   :end-before: .. end retrain

The release and the end of the first pass are taken from the bench's model of the synchronizer and the refresh counter, which the predicted samples check against the design.

Partition reset in quiet
------------------------

Run ``quiet_reset`` resets partition C during quiet with LMS off, then partitions A and D in one quiet period with LMS running, and last the whole block by ``rst_sym_n`` in quiet.
A partition reset that starts and ends in quiet must be taken at wake.
Its partition then leaves reset five cycles after the wake request and gives zero table terms until its first pass ends.
``rst_sym_n`` returns the controller to RUN, so the partitions leave reset before the scheduled wake.

.. include:: stop_restart_reset_bench.rst
   :start-after: .. table quiet_reset
   :end-before: .. end quiet_reset

Runs
----

.. include:: stop_restart_reset_bench.rst
   :start-after: .. table runs
   :end-before: .. end runs

The wall times are those of the simulator on the RTL with two threads, including its build.
The sign-off command's own bench check passed all twelve runs at both levels on the same sources (``signoff run signoff/greengage_ec.toml --only bench`` and ``signoff run signoff/ec_pair.toml --only bench``), in 4.1 s of simulation at the top and 2.8 s at the partition.

Gate level
----------

The sign-off command's gatesim check runs the same bench on the synthesized and the final netlist of each level, from three random starts and from all ones, with cell functions from Liberty and no delays.
The table below is read from its reports by ``make gate-table`` and names the runs it read.
The partition is simulated in place, as the four copies inside the top's bench, so its rows show the same runs with the partition's netlist.

.. include:: stop_restart_reset_gates.rst

Timing
------

The tables below come from ``make timing-figures`` on the routed layouts, one timing session a level, mode and corner, on the flow's own extraction.
Sign-off's slack figures, on its own extraction, are in the README.

.. include:: stop_restart_reset_timing.rst

Checks seen to fail
-------------------

Three of the new checks were run once against a faulty copy of the sources, made by hand in the build folder.
Each fault went into the design and the model alike, so that the model comparison would not end the run first.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault, run
     - first failing lines
   * - wake ignored in QUIET, with the valid prediction taken out of the bench, ``lpi``
     - ``wake 37 cycles after quiet: first valid sample after -1 cycles, expected 4`` and the same with ``limit 16``
   * - refresh counter restarted at the closing edge, ``lpi``
     - ``PREDICTION cycle 2111 pair 0: dec_sample 295, expected 1115``, in the first stop with known coefficients
   * - ``dec_sample_valid`` held low while any partition is in reset, with the valid prediction taken out of the bench, ``reset_traffic``
     - ``dec_sample_valid low in 8 cycles while partition 0 retrained``

``make bench-report-bad`` gives the table script thirteen copies of the logs, each with one fault, and passes only if each copy is rejected for its own fault.
The faults are a failed run, a missing table line, a missing log, and one value past each count or limit that the script checks:

- a first valid sample 17 cycles after wake
- a drain cycle with no wake
- 199 of 260 samples predicted after a stop
- no read of an old kept word
- a missing offset in a reset sweep
- a 39 ns pulse
- partition accesses that were all answered OK
- a partition left out of the retrain
- a retrain that lost a running partition's coefficient
- no partition reset released in quiet

The failing lines are in ``runs/bench_report_thresholds.rst``.

Not covered
-----------

- The bench's own checks of the counts (predicted samples and kept words after a stop) and of the quiet-reset release were not run against a faulty design. Only the report's checks of the same counts were seen to fail, on faulty copies of the logs.
- Reset pulses shorter than 40 ns are not tried, since the specification does not allow them.
- Reset edges never meet a clock edge in simulation, so the synchronizers' metastability is not exercised.
- With LMS moving, the state across a stop is judged by the model alone, because the bench cannot follow the coefficients.
- The refresh position and the first-pass flag cannot be read at the ports. They are seen only through the words that the reads return.
