# greengage-ec

greengage-ec is the echo and near-end crosstalk canceller of a 1000BASE-T PHY, in IHP SG13G2 at 125 MHz.
It subtracts echo and NEXT estimates from the four receive pairs' ADC samples, one cancelled sample per pair per cycle, and adapts its coefficients by sign-error LMS on the decoder's errors.
The block is one transmit-pair partition, `ec_pair` (three 512x32 two-port SRAM tables, a 39-tap direct-form echo tail, about 29,000 cells), hardened once and placed four times around a central top, `greengage_ec`, which holds the cancel stage, the configuration registers and the reset and clock-stop controller.

![greengage_ec, routed: four mirrored partitions with their tables on the outer edges, the strip across the middle and the channel between the partitions (Metal2 to Metal4 shown)](doc/images/greengage_ec_small.png)

Larger pictures of the block, of the partition and of its placement density are in `doc/layout.rst`.

Release 1.0 is **signed off** at both levels: the whole sign-off command ends in SIGNOFF PASS at `ec_pair` and then at `greengage_ec` on one commit, with both die-area goals met.
The figures below come from the release runs of commit 637b4dd (section Release 1.0); `runs/` records where each figure comes from.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| cancelled samples per pair per cycle | at least 1 | 1.0 | testbench `workload` |
| tap-0 latency, symbol port to subtractor (d = 3) | at most 8 cycles | 8 | testbench `latency` |
| sample latency, port to port (s = 1) | at most 4 cycles | 4 | testbench `latency` |
| first valid sample after wake | at most 16 cycles | 4, over 49 wakes | testbench `lpi` |
| state across a stop, against the reference model | bit-exact | bit-exact on every output, every cycle | testbench `lpi` |
| partition setup at slow, 5% OCV, 0.24 ns uncertainty | no negative slack | +0.482 ns | sign-off slack |
| partition hold, both modes, every corner | no negative slack | +0.132 ns (fast) | sign-off slack |
| top setup at slow | no negative slack | +0.946 ns | sign-off slack |
| top hold, both modes, every corner | no negative slack | +0.100 ns (shift, fast) | sign-off slack |
| flat block setup at slow, hold at fast | no negative slack | +0.155 ns, +0.066 ns | own timing figures |
| recovery and removal on every reset endpoint | met | worst removal +0.263 ns (flat, fast) | own timing figures |
| clk_sym skew inside a partition | at most 0.5 ns | 0.072 ns registers, SRAM branches 0.29 ns early | own timing figures |
| clk_sym skew over the block | at most 0.8 ns | 0.211 ns (slow), 0.128 ns (fast) | own timing figures, flat |
| clk_sym insertion from a partition's clock pin | at most 2.7 ns | 0.918 ns (slow) | own timing figures |
| clk_sym insertion from the block port | at most 5.1 ns | 2.547 ns (slow) | own timing figures, flat |
| macro clock branch ahead of its capture registers | 0.2 to 0.3 ns | 0.29 ns at slow, 0.13 ns at fast (means) | own timing figures, flat |
| partition utilization | 66% | 66.3% (routed) | own utilization check |
| partition die | at most 1,363,100 um2 | 1484.64 x 914.76 um, 1,358,089 um2 | sign-off goals |
| block die | 3:2, at most 6,018,000 um2 | 2999.04 x 1999.62 um, 1.500, 5,996,940 um2 | sign-off goals |
| channels between partitions | at most 30 um | 29.76 um | floorplan check |
| static IR drop per rail | 1.5% per level | partition VDD 0.101%, VSS 0.101%; top VDD 0.080%, VSS 0.083% | sign-off ir (workload activity) |
| power at 125 MHz, typical | | 58.5 mW a partition, 240.3 mW the block | sign-off power |
| router DRC, antennas | none | 0 and 0 at both levels | sign-off routing, antenna |
| DRC and LVS | clean | clean at both levels | sign-off drc, lvs |

Slack per level, mode and corner is in `runs/signoff_figures.rst` (sign-off's own figures) and `runs/timing_figures.rst` (the project's timing sessions, with TNS and the clock-gating checks, which sign-off does not report).
Every slack there is positive, so every TNS is 0.
The reset trees, gate enables, clock arrivals per partition and the synchronizers' stages are in `doc/stop_restart_reset.rst`, with the testbench's stop, restart and reset results.
The figures of release 1.0 came from sessions that read two revisions of the cells' Liberty and two extractions, so the flow, the own timing sessions and sign-off disagreed by up to 0.33 ns at slow. They now read the same files and agree within 0.001 ns on the partition (runs/correlation.rst), but the figures above have not been made again.

The RTL is frozen at commit 371bc84, unchanged since.

## Release 1.0

Release 1.0 is commit 637b4dd: the block as laid out by the flow, with the record of its figures.
Later commits add documents, generated tables and the refresh digit proof, and change no input of the layouts or of sign-off.
`doc/release_notes.rst` says what the release contains and what changed since the first full layout.

- From a clean checkout of 637b4dd with an empty build folder, `make signoff` took 2072 s (34.5 minutes on 15 cores, sign-off with 10 jobs). It ended in SIGNOFF PASS at `ec_pair` (32 checks, record included) and then at `greengage_ec` (33 checks, levels and both die-area goals included), and every own check passed.
- In the same checkout, `signoff run signoff/ec_pair.toml --release` passed 32 checks in 522 s and `signoff run signoff/greengage_ec.toml --release` passed 33 checks in 562 s.
- The landing checks (`make check`) passed 33 of 33 steps on a clean checkout of 6ed6f61 with an empty HOME, in 1699 s.
- An earlier clean run of commit caf1595 (same layouts) passed the partition but failed the top's mutants check, whose bench did not start ("prlimit: failed to execute ... Text file busy"). That was a failure to launch, and the runs above passed the same check.

### Closed

- Both levels pass the whole sign-off command on the frozen outline, with the die-area goals of both levels (runs/closure.rst).
- The stop, restart and reset report, the hand-off target, the integration notes and two faults of the block's own (a one-stage partition reset synchronizer must fail crossings, gate enables decoded a cycle late must fail the bench).

### Open

- The sign-off command still counts two mutants of the refresh unit as survivors at the top (29 of 30 and 19 of 20 caught, above its bars). A proof on the refresh unit alone shows both equivalent, since digit 3 of the refresh address never passes 2 (runs/refresh_digit_proof.rst). It runs on open tools, because the equivalence checker left both undecided, and it is argued, not proved, that the unit's result carries over to the top.
- The flow's SPEF corners are scaled from one nominal extraction (capacitance times 1.12 and 0.88), since the kit's extraction rules are nominal only. Sign-off does the same.
- The partition is now repaired to a 0.05 ns setup margin, and its SPEF is extracted as sign-off extracts it (runs/correlation.rst). The top's SPEF still comes from the router's own extraction. Synthesis still maps on the kit's later revision of the cells' Liberty, which reads cells 3 to 5% slower than the copy that the layout and sign-off read.
- Capture (`scan_mode` high, `scan_en` low) is now timed at both levels, and the resets are timed to clk_scan in shift and capture (runs/capture_mode.rst).
- The latency run's scan section does not see a fault in the clk_mgmt clock mux, and leaves the gates' scan-enable pins to the scan-shift simulation (runs/scan_clocking.rst).
- At the top, the partition reset's crossing is listed as scheme other and not verified there, because the synchronizer lies inside the partition; the partition's own run verifies it.
- The router's timer refers output hold budgets differently from sign-off in a flat session, so the own flat check runs on OpenSTA (`tools/README.rst`).
- In the stop, restart and reset report, the count thresholds of the new bench sections were not run against a faulty copy (`doc/stop_restart_reset.rst`, Not covered).
- `signoff/pending` is empty.

## Building

The design needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD and its flow scripts' IHP platform (`$FLOW_HOME`), KLayout with its Python module (`$PYTHON_EXE`), Verilator, and the sign-off command `signoff`, which is the project's sign-off.
Synthesis, placement and routing, simulation and equivalence run on the team's tools, named once in `tools/tools.mk`; `tools/README.rst` gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make check` | the test command, as CI runs it: testbench, coverage and mutants at both levels, the flow at full size through routing and GDS, early and layout sign-off groups, equivalence, scan shift, four-state simulation, floorplan targets |
| `make signoff` | every level to GDS, then the whole sign-off command at the partition and at the top (`SIGNOFF_ARGS=--release` or `--record` are passed on), then the project's own checks, the timing figures and the pictures |
| `make handoff` | both levels through the GDS merge, then the hand-off folder `build/handoff/` with a manifest |
| `make handoff-check` | every delivered SDC in a plain timing session per level, mode and corner, with only the hand-off folder and the kit |
| `make view-check-top` | the block's Liberty views against the routed top per port group at slow and fast, into `doc/integration_views.rst` |
| `make bench-report` | the twelve testbench runs on the RTL and the tables of `doc/stop_restart_reset_bench.rst` |
| `make gate-table`, `make signoff-figures` | the gate-level stop and reset table and the sign-off figures, read from the sign-off reports under `build/signoff/` |
| `make help` | every stage of the flow, one target each |

`build/` holds every output. A stage is redone when the content of its inputs changes, not their dates.
The whole flow takes a few minutes; the sign-off runs take most of `make signoff`.

`make handoff` builds both levels through the GDS merge and copies what leaves the team into `build/handoff/`, one folder per level.
Each folder holds the routed database and DEF, the final netlist, the GDS, the LEF abstract, Liberty and SPEF at slow, typical and fast, and the constraints of every mode with the budget procedure that they source.
`scripts/handoff_manifest.py` writes `MANIFEST.tsv` with the size and sha256 of every file, and fails if any expected file is missing or empty.
Both levels' views are also committed under `views/`, and sign-off holds them equal to the ones just built.
`doc/integration.rst` compares the block's views with its layout and describes the hand-off.

## Contents

| folder | content |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), the integration notes (`integration.rst`), the stop, restart and reset report (`stop_restart_reset.rst`), the release notes |
| `rtl/` | the RTL, one module per file |
| `model/` | the cycle-accurate reference model |
| `tb/` | the self-checking top-level testbench, twelve runs |
| `constraints/` | constraints of each level in the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts of each level |
| `tools/` | the tools' command lines, the synthesis script and the equivalence job |
| `scripts/` | the checks of the project's own and the landing checks |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | the design descriptions that the sign-off command reads |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | testbenches of the own checks, cases that each check must reject, the faults that sign-off plants |
| `views/` | both levels' committed LEF and Liberty views, generated by the flow |
| `proofs/` | the proof that digit 3 of the refresh address never passes 2, and that the refresh unit's two surviving mutants are equivalent |
