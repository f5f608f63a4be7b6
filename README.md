# greengage-ec

greengage-ec is the echo and near-end crosstalk canceller of a 1000BASE-T PHY, in IHP SG13G2 at 125 MHz.
It subtracts echo and NEXT estimates from the four receive pairs' ADC samples, one cancelled sample per pair per cycle, and adapts its coefficients by sign-error LMS on the decoder's errors.
One transmit-pair partition, `ec_pair` (three tables, each a 256-word and a 64-word two-port SRAM bank, about 31,000 placed cells), is hardened once and placed four times around a central top, `greengage_ec`, which holds the cancel stage, the configuration registers and the reset and clock-stop controller.

![greengage_ec release 3.0, routed: four mirrored partitions with their stacks of table banks on the outer edges, the strip across the middle and the channel between the partitions (Metal2 to Metal4 shown)](doc/images/greengage_ec_small.png)

Release 3.0 is release 2.1 with banked tables: each access enables only the bank that it addresses, which meets release 2.0's power goals at release 2.1's function, outline and pins.
**Release 3.0 (commit ed7f039) is signed off: SIGNOFF PASS at `ec_pair` and `greengage_ec`, in the recorded run and with `--release`.**
Release notes, with the runs of each release, are in `doc/release_notes.rst`, and larger pictures in `doc/layout.rst`.

## Targets and results

Figures are release 3.0's, from the recorded run of commit ed7f039 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder), unless the last column names another.

| target | limit | measured | from |
|---|---|---|---|
| cancelled samples per pair per cycle | at least 1 | 1.0 | testbench `workload` |
| tap-0 latency, symbol port to subtractor (d = 3) | at most 8 cycles | 8 | testbench `latency` |
| sample latency, port to port (s = 1) | at most 4 cycles | 4 | testbench `latency` |
| first valid sample after wake | at most 16 cycles | 4 | testbench `lpi` |
| partition setup at slow, hold at fast | no negative slack | +0.301 ns, +0.114 ns | sign-off, `ec_pair` |
| top setup at slow, hold at fast | no negative slack | +0.532 ns, +0.104 ns | sign-off, `greengage_ec` |
| flat block, every mode, slow to fast | no negative slack | setup +0.363 ns, hold +0.114 ns | `make flat-timing` |
| clk_sym over the block, 10,038 registers | skew at most 0.8 ns, insertion at most 5.1 ns | 0.553 ns and 2.449 ns at slow, 0.260 ns and 1.067 ns at fast | `make clock-report-top` |
| clock arrival at the block's port registers | release 1.2's 2.321 ns (slow) and 0.966 ns (fast), within 0.1 ns | 2.289 ns and 0.944 ns | `make clock-arrival` |
| partition clock-pin slew at typical | at most 150 ps | 110.3 ps | sign-off, `ec_pair` |
| pins and outline | release 1.2's | equal (the macro places are new) | `make lef-compare` |
| partition and block die | at most 1,363,100 and 6,018,000 um2 | 1,358,089 and 5,996,940 um2 | sign-off goals |
| partition utilization | 60% to 75% | 66.0% | `make utilization` |
| static IR drop per rail | 1.5% per level | at most 0.103% | sign-off ir |
| power at 125 MHz, typical, whole workload | goals 52.3 mW a partition, 215.8 mW the block | 50.54 mW and 208.67 mW | sign-off power and goals |
| mutants caught by the testbench | 26 of 30 (control 14 of 20) | partition 28 (19), top 27 (18); each survivor proved equivalent or tested | sign-off mutants, `doc/design_review.rst` |
| coverage of the RTL's lines and branches | 90% | 100% and 100% at both levels | sign-off coverage |
| banked wrapper reads as release 2.1's | proved | proved by k-induction, and by the equivalence checker from reset | `make prove-table-banks`, `prove-table-banks-checker` |
| every access enables exactly the right bank | tested | passes, 7 bad cases fail | `make unit-table-banks` |
| refresh write skip leaves every table word as the refresh writes it | proved | proved by k-induction on the banked wrapper | `make prove-write-skip` |
| block views of every mode against the routed top, slow, typical and fast | within 0.025 ns | 163 of 168 within; **cfg_in_valid's hold up to 0.040 ns pessimistic** | `make view-check-top` |
| router DRC, antennas, DRC and LVS | clean | clean at both levels | sign-off routing, antenna, drc, lvs |

## Power by release

| | release 1.2 | release 2.1 | release 3.0 |
|---|---|---|---|
| `ec_pair` | 58.31 mW | 56.58 mW | 50.54 mW |
| of which the table macros | 29.70 mW | 28.80 mW | 21.83 mW |
| top's own cells | 6.60 mW | 6.67 mW | 6.52 mW |
| `greengage_ec` | 239.85 mW | 232.97 mW | 208.67 mW |

Release 2.1's figures equal release 2.0's, as its layouts do.
A 256-word bank reads about 6.0 mW and a 64-word bank 1.3 mW, against 5.84 and 1.15 mW from the load rates and the kit's SRAM Liberty; the run record "Power of the banked tables" (under `runs/`) gives the budget, the breakdown by class and the margin, and "Layout of the banked partition" the floorplan, paths and clocks.

## Open

- The block's Liberty views ask `cfg_in_valid` for up to 0.040 ns more hold than the routed top gives (func, shift and capture at slow, shift and capture at typical), beyond the view check's 0.025 ns. The router's timer, which writes the views, takes a smaller delay through a state-dependent arc of one sg13g2_a22oi_1 on that port's path than the sign-off timer does. The error is on the safe side for the chip; `make check` runs the view check as a listed miss (run record "Layout of the banked partition", section Block views against the routed top).
- Sign-off's draws leave eight survivors within its bars, each one of release 2.1's and each proved equivalent or caught by an own unit test (`doc/design_review.rst`, section Mutant survivors of release 3.0). Survivor 23 is proved for the functional modes only.
- The proofs of the table banks and the write skip model the macros by the kit's behavioural models and datasheets, and leave scan mode out.
- The block's views carry the derates in their clock-to-output arcs, so chip integration must set the block instance's cell derates to 1.0; the partition's views are not derated, and the views' clock tree paths are nominal (integration notes, section Block views).
- The banks' BIST ports are not connected, so the chip's memory test cannot reach the tables (integration notes, section Table macros).
- The SRAM Liberty is typical-only, so the macros' power is an estimate at that corner, and the activity comes from a run without cell delays.
- The SPEF corners are scaled from one nominal extraction, since the kit's extraction rules are nominal only.
- The partition reset's crossing at the top and the scan-mode reset entries are listed as scheme other and not verified by the crossing check.

## Building

The design needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD and its flow scripts' IHP platform (`$FLOW_HOME`), KLayout with its Python module (`$PYTHON_EXE`), Verilator, and the sign-off command `signoff`, which is the project's sign-off.
Synthesis, placement and routing, simulation and equivalence run on the team's tools, named in `tools/tools.mk`; `tools/README.rst` gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make check` | the test command, as CI runs it (72 steps, the block view check a listed miss; 1080 s on commit 43722f8) |
| `make signoff` | both levels to GDS, the whole sign-off command at each level and every own check with its bad cases (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `make final-top gds-top` | release 3.0's routed top, with the partition |
| `make handoff` | the partition and the top, with their views and constraints by mode, in `build/handoff/` |
| `make help` | every target |

The RTL freeze of release 1.0 was lifted at commit ba94689 for release 2.0 (release 1.2's change in the sources, then the power recovery) and set again at commit 3c331d0.
It was lifted again at commit 66eb9fc for release 3.0's banked tables, with release 2.0's missed power goals and their breakdown as the reason, and set again at commit 3ff709e, the last change to the RTL.
It was lifted again at commit 1933c02 for release 4.0's memory test, with the open item of release 3.0's integration notes (the tables could not be reached by a memory test) as the reason, and set again at commit 64b4790, the last change to the RTL.

## Releases

Each release builds from its own commit with the flow and checks of that commit: `git checkout COMMIT && make signoff`, in a clean checkout with an empty build folder, for release 1.2 at 7b02b0a, release 2.1 at 7d79984 and release 3.0 at ed7f039.
Release 3.0's landing checks (`make check`) run from commit 63a6020, which lists the block view check as a miss.
Release 1.2 was built as an ECO on release 1.1's routed top, and its commit still has that stage; commits after 7b02b0a up to c36f975 add run records and notes only.

| release | commit | signed off |
|---|---|---|
| 1.0 | 637b4dd | yes |
| 1.1 | dc9ca7d | yes |
| 1.2 | 7b02b0a (records up to c36f975) | yes |
| 2.0 | a420f5b (records and documents after it) | no: power goals and mutant scores open |
| 2.1 | 7d79984 (records and documents after it) | no: release 2.0's power goals |
| 3.0 | ed7f039 (records, documents and the landing checks' listed miss after it) | yes: SIGNOFF PASS at both levels |
