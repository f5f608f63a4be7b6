# greengage-ec

greengage-ec is the echo and near-end crosstalk canceller of a 1000BASE-T PHY, in IHP SG13G2 at 125 MHz.
It subtracts echo and NEXT estimates from the four receive pairs' ADC samples, one cancelled sample per pair per cycle, and adapts its coefficients by sign-error LMS on the decoder's errors.
One transmit-pair partition, `ec_pair` (three 512x32 two-port SRAM tables, about 31,000 placed cells), is hardened once and placed four times around a central top, `greengage_ec`, which holds the cancel stage, the configuration registers and the reset and clock-stop controller.

![greengage_ec release 2.0, routed: four mirrored partitions with their tables on the outer edges, the strip across the middle and the channel between the partitions (Metal2 to Metal4 shown)](doc/images/greengage_ec_small.png)

Release 2.0 is a power recovery of both levels at release 1.2's function, outline, macro places and pins: every coefficient word has its own clock gate, opened at exactly the edges at which release 1.2's word loaded, the LMS adders of idle words are isolated, and the table macros skip refresh writes of words already stored.
It lowers the block from 239.85 to 232.97 mW (-2.9%), against a goal of 10%.
Release 2.1 is release 2.0's design and layouts, unchanged, with the testbench's own tests of every coefficient word and of the shortest partition resets, a proof of the refresh write skip, and the block's timing views in every mode.
**Release 2.1 is not signed off: release 2.0's power goals**, which stand in `signoff/pending` with their figures and cause (the top's `levels` item follows them); every other check of sign-off and every own check passes.
**Release 1.2 (commit 7b02b0a) stays the signed-off release.**
Release notes, with the runs of each release, are in `doc/release_notes.rst`, and larger pictures in `doc/layout.rst`.

## Targets and results

Figures are release 2.1's, from the recorded run of commit 7d79984 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder), unless the last column names another. The layouts are release 2.0's, so every figure that sign-off records equals that of release 2.0's recorded run (runs/signoff.csv). `--release` ends in SIGNOFF FAIL at both levels on the pending power goals alone.

| target | limit | measured | from |
|---|---|---|---|
| cancelled samples per pair per cycle | at least 1 | 1.0 | testbench `workload` |
| tap-0 latency, symbol port to subtractor (d = 3) | at most 8 cycles | 8 | testbench `latency` |
| sample latency, port to port (s = 1) | at most 4 cycles | 4 | testbench `latency` |
| first valid sample after wake | at most 16 cycles | 4 | testbench `lpi` |
| partition setup at slow, hold at fast | no negative slack | +0.285 ns, +0.124 ns | sign-off, `ec_pair` |
| top setup at slow, hold at fast | no negative slack | +1.277 ns, +0.124 ns | sign-off, `greengage_ec` |
| flat block, every mode, slow to fast | no negative slack | setup +0.353 ns, hold +0.124 ns | `make flat-timing` |
| clk_sym over the block, 10,002 registers | skew at most 0.8 ns, insertion at most 5.1 ns | 0.420 ns and 2.498 ns at slow, 0.234 ns and 1.079 ns at fast | `make clock-report-top` |
| clock arrival at the block's port registers | release 1.2's 2.321 ns (slow) and 0.966 ns (fast), within 0.1 ns | 2.321 ns and 0.964 ns | `make clock-arrival` |
| partition clock-pin slew at typical | at most 150 ps | 102.8 ps | sign-off, `ec_pair` |
| pins, outline and macro places | release 1.2's | equal | `make lef-compare` |
| partition and block die | at most 1,363,100 and 6,018,000 um2 | 1,358,089 and 5,996,940 um2 | sign-off goals |
| partition utilization | 60% to 75% | 66.0% | `make utilization` |
| static IR drop per rail | 1.5% per level | at most 0.106% | sign-off ir |
| power at 125 MHz, typical, whole workload | goals 52.3 mW a partition, 215.8 mW the block | 56.58 mW and 232.97 mW: **missed** | sign-off power and goals |
| mutants caught by the testbench | 26 of 30 (control 14 of 20) | partition 28 (19), top 26 (18); each survivor proved equivalent or listed | sign-off mutants, `doc/design_review.rst` |
| coverage of the RTL's lines and branches | 90% | 100% and 100% at both levels | sign-off coverage |
| refresh write skip leaves every table word as the refresh writes it | proved | proved by k-induction; a skip from 314 quiet edges would still be safe, 320 are used | `make prove-write-skip` |
| block views of every mode against the routed top, slow, typical and fast | within 0.025 ns | 0.0081 ns | `make view-check-top` |
| router DRC, antennas, DRC and LVS | clean | clean at both levels | sign-off routing, antenna, drc, lvs |

## Power before and after

| | release 1.2 | release 2.0 |
|---|---|---|
| `ec_pair` | 58.31 mW | 56.58 mW |
| of which the table macros | 29.70 mW | 28.80 mW |
| of which the flops | 16.05 mW | 14.56 mW |
| top's own cells | 6.60 mW | 6.67 mW |
| `greengage_ec` | 239.85 mW | 232.97 mW |

The table macros, half of the partition, read and refresh one word of each table at every edge at 36 to 42 pJ an access by the kit's SRAM Liberty, and the function needs both; the goal asks 21% of the rest.
The run records "Power breakdown of release 1.2" and "Power recovery of release 2.0" (under `runs/`) give the figures by class and unit, the budget, each kept change and each change that was tried and dropped.

## Open

- The power goals, 52.3 mW a partition and 215.8 mW for the block, are missed after three measured attempts (`signoff/pending`), so sign-off ends OPEN at both levels and `--release` does not pass.
- Nine mutants of sign-off's draws survive the testbench, within its bars. Six are proved equivalent by own proofs, and three (the write skip stuck at 0 and a quiet count that never reaches 320) follow from the write skip proof, since a write that is not skipped stores the word already held; no miter of their own was run (`doc/design_review.rst`, section Mutant survivors of release 2.1). Survivor 23 is proved for the functional modes only and shows in scan mode with a partition reset pulse that meets no clock edge.
- The write skip proof takes the refresh's words as a function of its digits and coefficients from the RTL's structure, and its deep covers and bad cases run with LMS off and one reset (`proofs/write_skip/README.rst`).
- The block's views carry the sign-off derates in their clock-to-output arcs, so chip integration must set the block instance's cell derates to 1.0; the partition's views are not derated, and the views' clock tree paths are nominal (integration notes, section Block views).
- The early release of a partition in the replay test is forced on the partition's reset pin, and the refused flag's set and clear never meet at one edge in any run.
- The SPEF corners are scaled from one nominal extraction, since the kit's extraction rules are nominal only.
- The partition reset's crossing at the top and the scan-mode reset entries are listed as scheme other and not verified by the crossing check.

## Building

The design needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD and its flow scripts' IHP platform (`$FLOW_HOME`), KLayout with its Python module (`$PYTHON_EXE`), Verilator, and the sign-off command `signoff`, which is the project's sign-off.
Synthesis, placement and routing, simulation and equivalence run on the team's tools, named in `tools/tools.mk`; `tools/README.rst` gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make check` | the test command, as CI runs it (64 steps, 1194 s on commit 093e8e9) |
| `make signoff` | both levels to GDS, the whole sign-off command at each level and every own check with its bad cases (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `make final-top gds-top` | release 2.1's routed top (release 2.0's layouts), with the partition |
| `make handoff` | the partition and the top, with their views and constraints by mode, in `build/handoff/` |
| `make help` | every target |

The RTL freeze of release 1.0 was lifted at commit ba94689 for release 2.0 (release 1.2's change in the sources, then the power recovery) and set again at commit 3c331d0, the last change to the RTL.

## Releases

Each release builds from its own commit with the flow and checks of that commit (`git checkout COMMIT && make signoff`).
Release 1.2 was built as an ECO on release 1.1's routed top, and its commit still has that stage; commits after 7b02b0a up to c36f975 add run records and notes only.

| release | commit | signed off |
|---|---|---|
| 1.0 | 637b4dd | yes |
| 1.1 | dc9ca7d | yes |
| 1.2 | 7b02b0a (records up to c36f975) | yes |
| 2.0 | a420f5b (records and documents after it) | no: power goals and mutant scores open |
| 2.1 | 7d79984 (records and documents after it) | no: release 2.0's power goals |
