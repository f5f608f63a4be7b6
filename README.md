# greengage-ec

greengage-ec is the echo and near-end crosstalk canceller of a 1000BASE-T PHY, in IHP SG13G2 at 125 MHz.
It subtracts echo and NEXT estimates from the four receive pairs' ADC samples, one cancelled sample per pair per cycle, and adapts its coefficients by sign-error LMS on the decoder's errors.
One transmit-pair partition, `ec_pair` (three tables, each a 256-word and a 64-word two-port SRAM bank, a memory test of its tables, about 33,000 placed cells), is hardened once and placed four times around a central top, `greengage_ec`, which holds the cancel stage, the configuration registers and the reset and clock-stop controller.

![greengage_ec release 4.3, routed: four mirrored partitions with their stacks of table banks on the outer edges, the strip across the middle and the channel between the partitions (Metal2 to Metal4 shown)](doc/images/greengage_ec_small.png)

Release 4.3 mends the configuration decoder's view of `rst_sym_n`, which reached the decoder's logic between clk_mgmt edges, through a retiming flop, so that `cfg_in_ready` and the decoder's registers change only at clk_mgmt edges (specification, section Configuration crossing), and lays the top out again with it; the partition's layout is release 4.2's.
Release 4.2 handed release 4.1's layouts off again, with block views written under the sign-off timer's rule for gates whose inputs carry one signal, so that they agree with the routed top at every port, mode and corner (integration notes, section View check).
Release 4.1 is release 4.0 laid out again, with the partition's clock tree built to a written plan (specification, section Clocks, "Partition clock tree"), so that its insertion no longer moves with the netlist: 0.944 ns at slow against release 4.0's 1.319 ns, within 0.025 ns over three netlists.
Release 4.0 added a memory test of the 24 table banks to release 3.0: each partition runs March C- over a solid and a checkerboard background on its three tables, started and read through the configuration registers (MEMTEST, MEMSTATUS, MEMFAIL and a first-fail record), at release 1.2's pins and outline and release 3.0's function when no test runs.
**Release 4.3 (commit c9d1887) is signed off: SIGNOFF PASS at `ec_pair` and `greengage_ec`, in the recorded run and with `--release`, and every own check and bad case of that run passes.**
Release notes, with the runs of each release, are in `doc/release_notes.rst`, and larger pictures in `doc/layout.rst`.

## Targets and results

Figures are release 4.3's, from the recorded run of commit c9d1887 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder), unless the last column names another. Its partition layout is release 4.2's (and 4.1's), so the partition's figures equal release 4.2's; the top is laid out again.

| target | limit | measured | from |
|---|---|---|---|
| cancelled samples per pair per cycle | at least 1 | 1.0 | testbench `workload` |
| tap-0 latency, symbol port to subtractor (d = 3) | at most 8 cycles | 8 | testbench `latency` |
| sample latency, port to port (s = 1) | at most 4 cycles | 4 | testbench `latency` |
| first valid sample after wake | at most 16 cycles | 4 | testbench `lpi` |
| memory test, MEMTEST write to done at L = 31 | at most 8,000 cycles | 6,752 | testbench `memtest_inject` |
| partition setup at slow, hold at fast | no negative slack | +0.354 ns, +0.132 ns | sign-off, `ec_pair` |
| top setup at slow, hold at fast | no negative slack | +0.353 ns, +0.122 ns (release 4.2: +0.637 ns, +0.109 ns) | sign-off, `greengage_ec` |
| flat block, every mode, slow to fast | no negative slack, hold at least +0.050 ns | setup +0.351 ns, hold +0.129 ns (release 4.2: +0.641 ns, +0.132 ns) | `make flat-timing` |
| partition mean insertion at slow | at most 1.00 ns | 0.944 ns (release 4.0: 1.319 ns); 0.623 ns at typical, 0.433 ns at fast | sign-off, `ec_pair` |
| that mean over three netlists | within 0.05 ns | 0.968, 0.950 and 0.944 ns, spread 0.025 ns | `make clock-stability` |
| partition clock, port registers at slow | skew at most 0.5 ns | port skew 0.225 ns, skew 0.395 ns over all registers | sign-off, `ec_pair` |
| partition clock-pin slew at typical | at most 150 ps | 90.4 ps | sign-off, `ec_pair` |
| clk_sym over the block, 10,509 registers | skew at most 0.8 ns, insertion at most 5.1 ns | 0.439 ns and 2.537 ns at slow, 0.245 ns and 1.131 ns at fast | `make clock-report-top` |
| clock arrival at the block's port registers | release 1.2's 2.321 ns (slow) and 0.966 ns (fast), within 0.1 ns | 2.400 ns and 1.013 ns | `make clock-arrival` |
| final placement's trial global route | no overflow | 0 (release 4.0: 72 tracks on 46 edges) | `make trial-route-overflow` |
| pins and outline | release 1.2's | block equal; partition equal with 27 memory test pins added | `make lef-compare` |
| partition and block die | at most 1,363,100 and 6,018,000 um2 | 1,358,089 and 5,996,940 um2 | sign-off goals |
| partition utilization | 60% to 75% | 67.7% (release 4.0: 67.6%) | `make utilization` |
| static IR drop per rail | 1.5% per level | at most 0.231% | sign-off ir |
| power at 125 MHz, typical, whole workload | goals 52.3 mW a partition, 215.8 mW the block | 51.36 mW and 212.54 mW (release 4.2: 51.36 and 212.69 mW) | sign-off power and goals |
| power under the memory test run | reported | partition 29.37 mW, the top's own cells 6.50 mW, so about 124.0 mW for the block; IR drop at most 0.228% | `make power-memtest` |
| mutants caught by the testbench | 26 of 30 (control 14 of 20) | partition 29 (20), top 26 (19); each survivor proved equivalent or tested | sign-off mutants, `doc/design_review.rst` |
| coverage of the RTL's lines and branches | 90% | 100% and 100% at both levels | sign-off coverage |
| memory test finds each fault in its bank, with the right record | tested | 37 cases pass, 5 bad cases fail | `make unit-table-test` |
| partition with the test idle equals release 3.0's | proved | equivalent from reset | `make prove-memtest-idle` |
| refresh write skip and refresh digits, with the test's start free | proved | proved | `make prove-write-skip`, `prove-refresh-digit` |
| raw resets reach logic only where a reason is listed | no unlisted pin | partition: none; top: 399 registers cleared, 3 sample it, 553 pins in 7 listed entries; the old decoder connection: 104 findings | `make reset-reach`, `reset-reach-bad` |
| `cfg_in_ready` changes only at clk_mgmt edges, also when `rst_sym_n` falls | tested | passes; fails on the old connection | testbench `reset_sweep`, `reset_traffic`; sign-off faults |
| block views of every mode against the routed top, slow, typical and fast | within 0.025 ns | 156 of 156 within, at most 0.0104 ns (release 4.2: 168 of 168, with the scan views' `rst_sym_n` to `cfg_in_ready` arc, now gone) | `make view-check-top` |
| router DRC, antennas, DRC and LVS | clean | clean at both levels | sign-off routing, antenna, drc, lvs |

The memory test covers all 320 words of each table, all 32 bits of the echo banks and bits 29:0 of the NEXT banks; bits 31:30 of the 16 NEXT banks are written 0 and not tested.
Its unit test finds stuck-at, transition, address decoder, inter-word coupling (aggressor below and above) and bridge faults, at the first and last word of each bank, each with exactly its bank's fail bit and record.
The integration notes give the test's procedure (section Memory test).

## Power by release

| | release 1.2 | release 2.1 | release 3.0 | release 4.0 | release 4.1 | release 4.3 |
|---|---|---|---|---|---|---|
| `ec_pair` | 58.31 mW | 56.58 mW | 50.54 mW | 51.44 mW | 51.36 mW | 51.36 mW |
| of which the table macros | 29.70 mW | 28.80 mW | 21.83 mW | 21.83 mW | 21.83 mW | 21.83 mW |
| of which the clock buffers | | | | 3.64 mW | 3.76 mW | 3.76 mW |
| of which the memory test's controller | - | - | - | 0.03 mW | 0.03 mW | 0.03 mW |
| top's own cells | 6.60 mW | 6.67 mW | 6.52 mW | 7.07 mW | 7.25 mW | 7.09 mW |
| `greengage_ec` | 239.85 mW | 232.97 mW | 208.67 mW | 212.83 mW | 212.69 mW | 212.54 mW |

Release 2.1's figures equal release 2.0's, as its layouts do, and release 4.2's equal release 4.1's. Release 4.3's partition is release 4.2's; its top is laid out again.
Release 4.1's partition tree costs 0.12 mW more in its buffers and its gates 0.12 mW less (run record "Partition clock tree plan", section Power).
In release 4.0 the idle memory test draws about 0.03 mW in the controller and about 0.25 mW in the tables' selects, against a budget of 0.5 mW a partition; the top's registers of the test add 0.36 mW and its clock buffers 0.19 mW, and the rest of the partition's 0.9 mW rise follows its denser placement (run record "Layout of the memory test").

## Open

- The top's setup margin at slow is +0.353 ns (release 4.2: +0.637 ns): the worst path runs from `control_echo_q` through a buf_2 and a buf_1 that repair placed on the LMS enable net to partition C's `echo_lms_enable`, the buf_1 driving its far load in 0.958 ns with a 0.97 ns slew (run record "The configuration decoder's view of rst_sym_n"). It meets the limit and was not repaired further.
- The reset reach check's allowed list (`tests/reset_reach/allowed.toml`) rests on reasons read from the RTL, not on a proof. Among them are the clock gates' enables, which `rst_sym_n` raises between clk_sym edges when it ends a quiet period, so one gated pulse may come short; every register that it reaches is then under reset or cleared within three partition clock edges.
- The layout stages keep the router's own rule for a gate whose inputs carry one signal, which shortens such a gate's early delay (by 0.03 ns at `cfg_in_valid`'s a22oi_1), so their hold repair reads on the safe side of sign-off; only the views' sessions take the sign-off timer's rule (run record "Block views under the sign-off timer's rule").
- The idle memory test proof's search takes 3 to 5 minutes in most runs but ran out of 1200 s once on the same inputs; its budget is now 2400 s, and a search that runs out still fails (`tools/proofs.rst`).
- The top's leaf trees are still built by the router's tree builder, whose result moves with the top's netlist: a layout of commit 898759e with the soft blockage put the top's registers at 2.162 ns at slow, outside `make clock-arrival`'s window (run record "Partition clock tree plan").
- The partition's skew is 0.395 ns at slow (release 4.0: 0.199 ns), since the planned tree delays no branch to match another; the registers near the clock pin arrive first and the coefficient words in the west last.
- The memory test's three gate groups stay spread by placement (400 to 540 um); the plan hangs their gates a level higher with drivers instead of constraining placement.
- The macro leads are tuned on placement estimates, and routing moves them by up to 0.05 ns.
- Sign-off's draws leave survivors within its bars, each proved equivalent or caught by an own test or proof (`doc/design_review.rst`, sections Mutant survivors of release 4.0 and of release 4.3). The partition's survivor 28 is proved for the functional modes only. The draw numbers its mutants anew when the RTL changes, and at the top's survivor 18 the testbench does not tell the mutant apart; `make replay-rtl` does.
- The proofs of the table banks, the write skip and the idle memory test model the macros by the kit's behavioural models and datasheets and leave scan mode out; the idle equivalence resets through the synchronizer's scan bypass and does not pair the registers one to one.
- The block's views carry the derates in their clock-to-output arcs, so chip integration must set the block instance's cell derates to 1.0; the partition's views are not derated, and the views' clock tree paths are nominal (integration notes, section Block views).
- The SRAM Liberty is typical-only, so the macros' power is an estimate at that corner, and the activity comes from a run without cell delays.
- The SPEF corners are scaled from one nominal extraction, since the kit's extraction rules are nominal only.
- The partition reset's crossing at the top and the scan-mode reset entries are listed as scheme other and not verified by the crossing check.

## Building

The design needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD and its flow scripts' IHP platform (`$FLOW_HOME`), KLayout with its Python module (`$PYTHON_EXE`), Verilator, and the sign-off command `signoff`, which is the project's sign-off.
Synthesis, placement and routing, simulation and equivalence run on the team's tools, named in `tools/tools.mk`; `tools/README.rst` gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make check` | the test command, as CI runs it (81 steps; 1771 s on the release commit c9d1887 beside the recorded run, 1551 s on cf3027a, its documents, alone) |
| `make signoff` | both levels to GDS, the whole sign-off command at each level and every own check with its bad cases (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `make final-top gds-top` | release 4.3's routed top, with the partition |
| `make reset-reach` | where a raw reset reaches a register's data or enable, a black box or an output through logic, at both levels (with `reset-reach-bad`) |
| `make view-check-top` | each mode's block views against the routed top, into `doc/integration_views.rst` (with `view-check-top-bad`) |
| `make view-path-reading` | `cfg_in_valid`'s worst hold path, read cell by cell by the views' session and the view check's, into `runs/paths/view_hold_path.rst` |
| `make clock-stability` | the partition laid out from three memory test netlists, and sign-off's mean insertion on each (with `clock-stability-bad`) |
| `make handoff` | the partition and the top, with their views and constraints by mode, in `build/handoff/` |
| `make help` | every target |

The RTL freeze of release 1.0 was lifted at commit ba94689 for release 2.0 (release 1.2's change in the sources, then the power recovery) and set again at commit 3c331d0.
It was lifted again at commit 66eb9fc for release 3.0's banked tables, with release 2.0's missed power goals and their breakdown as the reason, and set again at commit 3ff709e, the last change to the RTL.
It was lifted again at commit 1933c02 for release 4.0's memory test, with the open item of release 3.0's integration notes (the tables could not be reached by a memory test) as the reason, and set again at commit 64b4790, the last change to the RTL.
Releases 4.1 and 4.2 kept that freeze.
Release 4.3 changes the RTL at commit 8218e10 alone, to mend the configuration decoder's view of `rst_sym_n` (the reset reached the decoder's logic between clk_mgmt edges); that commit is the last change to the RTL.

## Releases

Each release builds from its own commit with the flow and checks of that commit: `git checkout COMMIT && make signoff`, in a clean checkout with an empty build folder, for release 1.2 at 7b02b0a, release 2.1 at 7d79984, release 3.0 at ed7f039, release 4.0 at 05cf0f2, release 4.1 at b874950, release 4.2 at 11f4d0d and release 4.3 at c9d1887.
Release 4.1's own run at b874950 fails the clock tree stability check's bad case, which could not build release 4.0's tree there; commit 69733d4 mends it and builds the same layouts.
Release 3.0's landing checks (`make check`) run from commit 63a6020, which lists the block view check as a miss.
Sign-off compares every checkout with today's locked limits, so an older release's own run now fails the lock item, and its record item compares with the figures recorded at that commit: release 3.0's whole build at ed7f039 in a clean checkout on the build machine (5216 s, four jobs) gave 30 passed checks at `ec_pair` with lock and record failed, and the same at the top with its levels item following the partition's verdict; every other check and own check passed but the block view check, release 3.0's listed miss.
Release 1.2 was built as an ECO on release 1.1's routed top, and its commit still has that stage; commits after 7b02b0a up to c36f975 add run records and notes only.

| release | commit | signed off |
|---|---|---|
| 1.0 | 637b4dd | yes |
| 1.1 | dc9ca7d | yes |
| 1.2 | 7b02b0a (records up to c36f975) | yes |
| 2.0 | a420f5b (records and documents after it) | no: power goals and mutant scores open |
| 2.1 | 7d79984 (records and documents after it) | no: release 2.0's power goals |
| 3.0 | ed7f039 (records, documents and the landing checks' listed miss after it) | yes: SIGNOFF PASS at both levels |
| 4.0 | 05cf0f2 (records and documents after it) | yes: SIGNOFF PASS at both levels, recorded and with `--release` |
| 4.1 | b874950 (records, documents and 69733d4's repair of the stability check's bad case after it) | yes: SIGNOFF PASS at both levels, recorded and with `--release`; the block view check is a listed miss |
| 4.2 | 11f4d0d (records and documents after it) | yes: SIGNOFF PASS at both levels, recorded and with `--release`; every own check passes |
| 4.3 | c9d1887 (records and documents after it) | yes: SIGNOFF PASS at both levels, recorded and with `--release`; every own check passes |
