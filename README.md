# greengage-ec

greengage-ec is the echo and near-end crosstalk canceller of a 1000BASE-T PHY, in IHP SG13G2 at 125 MHz.
It subtracts echo and NEXT estimates from the four receive pairs' ADC samples, one cancelled sample per pair per cycle, and adapts its coefficients by sign-error LMS on the decoder's errors.
The block is one transmit-pair partition, `ec_pair` (three 512x32 two-port SRAM tables, a 39-tap direct-form echo tail, about 29,000 cells), hardened once and placed four times around a central top, `greengage_ec`, which holds the cancel stage, the configuration registers and the reset and clock-stop controller.

![greengage_ec, routed: four mirrored partitions with their tables on the outer edges, the strip across the middle and the channel between the partitions (Metal2 to Metal4 shown)](doc/images/greengage_ec_small.png)

Larger pictures of the block, of the partition and of its placement density are in `doc/layout.rst`.

Release 1.1 is **signed off** at both levels: the whole sign-off command ends in SIGNOFF PASS at `ec_pair` and then at `greengage_ec` on one commit, with the `func`, `shift` and `capture` modes timed and both die-area goals met.
It adds to release 1.0 the block's own views, constraints that stand alone, a timed capture mode, resets timed in scan, scripted reset trees and spare cells (section Release 1.1).
The figures below come from the recorded sign-off run of the release's layouts (runs/signoff.csv, row 7 of runs/runs.rst) and the project's own timing sessions on the same build; `runs/` records where each figure comes from.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| cancelled samples per pair per cycle | at least 1 | 1.0 | testbench `workload` |
| tap-0 latency, symbol port to subtractor (d = 3) | at most 8 cycles | 8 | testbench `latency` |
| sample latency, port to port (s = 1) | at most 4 cycles | 4 | testbench `latency` |
| first valid sample after wake | at most 16 cycles | 4, over 49 wakes | testbench `lpi` |
| state across a stop, against the reference model | bit-exact | bit-exact on every output, every cycle | testbench `lpi` |
| partition setup at slow, 5% OCV, 0.24 ns uncertainty | no negative slack | +0.375 ns | sign-off slack |
| partition hold, every mode and corner | no negative slack | +0.132 ns (fast) | sign-off slack |
| top setup at slow | no negative slack | +1.142 ns | sign-off slack |
| top hold, every mode and corner | no negative slack | +0.078 ns (shift and capture, fast) | sign-off slack |
| flat block setup at slow, hold at fast | no negative slack | +0.629 ns, +0.079 ns | own timing figures |
| recovery on every reset endpoint, three modes, slow and fast | met | worst +5.349 ns (func, slow, partition) | sign-off slack, own timing figures |
| removal on every reset endpoint, three modes, slow and fast | met | worst +0.169 ns (shift and capture, fast, partition `rst_n` to its synchronizer) | sign-off slack, own timing figures |
| clock-gate enables, three modes | met | setup +4.650 ns (slow), hold +0.725 ns (fast) | own timing figures |
| partition reset tree | balanced, before the clock tree | 2,381 pins behind 7 levels of 407 buffers, 1.22 to 1.44 ns at slow, worst slew 0.27 ns | flow report |
| clk_sym skew inside a partition | at most 0.5 ns | 0.110 ns registers, SRAM branches 0.26 ns early | own timing figures |
| clk_sym skew over the block | at most 0.8 ns | 0.196 ns (slow), 0.132 ns (fast) | own timing figures, flat |
| clk_sym insertion from a partition's clock pin | at most 2.7 ns | 0.944 ns (slow, latest register) | own timing figures |
| clk_sym insertion from the block port | at most 5.1 ns | 2.452 ns (slow, latest register) | own timing figures, flat |
| macro clock branch ahead of its capture registers | 0.2 to 0.3 ns | 0.26 ns at slow, 0.11 ns at fast (means) | own timing figures |
| partition utilization | 66% | 66.8% routed, spares included (0.4 points) | own utilization check |
| cells, logic and spares | about 1% spares | partition 32,706 logic and 480 spare (352 gates, 128 ties); top 4,324 logic and 60 spare (44 gates, 16 ties) | own utilization and spare checks |
| partition die | at most 1,363,100 um2 | 1484.64 x 914.76 um, 1,358,089 um2 | sign-off goals |
| block die | 3:2, at most 6,018,000 um2 | 2999.04 x 1999.62 um, 1.500, 5,996,940 um2 | sign-off goals |
| channels between partitions | at most 30 um | 29.76 um | floorplan check |
| static IR drop per rail | 1.5% per level | partition VDD 0.070%, VSS 0.085%; top VDD 0.080%, VSS 0.083% | sign-off ir (workload activity) |
| power at 125 MHz, typical | | 58.3 mW a partition, 239.8 mW the block | sign-off power |
| block views against the routed top | within 0.025 ns | worst 0.0078 ns (cfg input hold and cfg output latest, slow) | own view check |
| router DRC, antennas | none | 0 and 0 at both levels | sign-off routing, antenna |
| DRC and LVS | clean | clean at both levels | sign-off drc, lvs |

Slack per level, mode and corner is in `runs/signoff_figures.rst` (sign-off's own figures) and `runs/timing_figures.rst` (the project's timing sessions, with TNS and the clock-gating checks, which sign-off does not report).
Every slack there is positive, so every TNS is 0, and no reset check reads "no path" in any mode.
The flow, the project's sessions and sign-off now read the same Liberty and the same extraction, and the partition's setup at slow reads +0.372, +0.375 and +0.375 ns in the three (runs/correlation.rst).
The reset trees, gate enables, clock arrivals per partition and the synchronizers' stages are in `doc/stop_restart_reset.rst`, with the testbench's stop, restart and reset results.

The RTL is frozen at commit 371bc84, unchanged since.

## Release 1.1

Release 1.1 is the block as chip integration takes it. `doc/release_notes.rst` lists the changes since release 1.0.

- The layouts and the figures above come from the recorded run of commit 1cc4179 (`make signoff SIGNOFF_ARGS=--record`, 42 minutes): SIGNOFF PASS at `ec_pair` (31 checks) and then at `greengage_ec` (32 checks, levels and both die-area goals included), and every own check passed.
- From a clean checkout of dc9ca7d, which adds the record to those layouts, with an empty build folder, `make signoff` took 2438 s (40.6 minutes on 15 cores, sign-off with 10 jobs). It ended in SIGNOFF PASS at `ec_pair` (32 checks, record 19 of 19) and then at `greengage_ec` (33 checks, levels, both die-area goals and record 19 of 19), and every own check passed. Every sign-off figure equalled the recorded run's but the share of mutants caught at the partition (30 of 30 against 29 of 30), and the regenerated files differed only in their commit line.
- In the same checkout, `signoff run signoff/ec_pair.toml --release` passed 32 checks in 637 s and `signoff run signoff/greengage_ec.toml --release` passed 33 checks in 717 s, the two side by side.
- The landing checks (`.ci/run`, which runs `make check`) passed 39 of 39 steps on a clean clone of ec0f733 with an empty HOME, in 1661 s.
- Later commits hold documents and run records only, and change no input of the layouts or of sign-off.
- Release 1.0 is unchanged at commit 637b4dd, whose README gives its own clean-checkout runs. It was not built again for this release.

### Closed in 1.1

- The block's abstract LEF, Liberty at three corners and typical SPEF, committed under `views/greengage_ec/` and checked against the routed top per port group (`doc/integration.rst`).
- Constraints that source nothing off the checkout, read in plain timing sessions from the hand-off alone (`make handoff-check`).
- The capture mode, timed at both levels in the flow and at sign-off; its one hold miss (the configuration request into clk_sym, -0.070 ns before repair) is repaired by the flow (runs/capture_mode.rst).
- Resets timed to clk_scan in shift and capture from the tester's window in the specification, so removal is checked in every mode.
- Scripted, balanced reset trees at both levels (runs/reset_tree.rst) and spare cells at both levels (runs/spare_cells.rst).
- The cause of the flow's optimism, two Liberty revisions and two extractions; the repair margin is now 0.05 ns (runs/correlation.rst).
- A held clk_mgmt clock mux fails the latency run's scan section, and the report's count thresholds are run against 13 faulty copies (runs/scan_clocking.rst, runs/bench_report_thresholds.rst).

### Open

- The sign-off command still counts two mutants of the refresh unit as survivors at the top, above its bars. A proof on the refresh unit alone shows both equivalent, since digit 3 of the refresh address never passes 2 (runs/refresh_digit_proof.rst). It runs on open tools, because the equivalence checker left both undecided, and it is argued, not proved, that the unit's result carries over to the top.
- The SPEF corners are scaled from one nominal extraction (capacitance times 1.12 and 0.88), since the kit's extraction rules are nominal only. Sign-off does the same.
- Synthesis maps on the kit's later revision of the cells' Liberty, which reads cells 3 to 5% slower than the copy that the layout and sign-off read. The flow's final-stage reports at the top still read the router's own extraction, while the delivered SPEF of both levels comes from OpenROAD's (`tools/README.rst`).
- Keeping the partition's port buffers from repair cost 0.09 ns of setup on `loop_delay` into `u_table_coeffs.echo_coef[0]` (+0.458 to +0.372 ns in the flow).
- The gates' scan-enable pins are left to the scan-shift simulation (runs/scan_clocking.rst), and the testbench's own count checks were not run against a faulty design.
- At the top, the partition reset's crossing is listed as scheme other and not verified there, because the synchronizer lies inside the partition; the partition's own run verifies it. The scan-mode reset entries (scheme other, shift and capture) are listed and not verified by the crossing check; recovery and removal time them.
- The block's views carry the functional mode only, and their clock-to-output arcs leave out the 5% derates (`doc/integration.rst`).
- The router's timer refers output hold budgets differently from sign-off in a flat session, so the own flat check runs on OpenSTA (`tools/README.rst`).
- `signoff/pending` is empty.

## Building

The design needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD and its flow scripts' IHP platform (`$FLOW_HOME`), KLayout with its Python module (`$PYTHON_EXE`), Verilator, and the sign-off command `signoff`, which is the project's sign-off.
Synthesis, placement and routing, simulation and equivalence run on the team's tools, named once in `tools/tools.mk`; `tools/README.rst` gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make check` | the test command, as CI runs it: testbench, coverage and mutants at both levels, the flow at full size through routing and GDS, early and layout sign-off groups, equivalence, scan shift, four-state simulation, floorplan targets, and the ECO top's testbench, layout, equivalence and views |
| `make signoff` | every level to GDS, then the whole sign-off command at the partition and at the top (`SIGNOFF_ARGS=--release` or `--record` are passed on), then the project's own checks, the timing figures and the pictures, and then the same for the ECO top |
| `make handoff` | the partition and release 1.2's top through the GDS merge, then the hand-off folder `build/handoff/` with a manifest |
| `make handoff-check` | every delivered SDC in a plain timing session per level, mode and corner, with only the hand-off folder and the kit |
| `make view-check-top`, `make view-check-eco` | the block's Liberty views against the routed top per port group at slow and fast, into `doc/integration_views.rst` (release 1.1's top) and `doc/integration_views_eco.rst` (the ECO top) |
| `make timing-figures-eco` | slack by check of release 1.1's top and the ECO top, every mode at slow, typical and fast, into `runs/eco_timing_figures.rst` |
| `make bench-report` | the twelve testbench runs on the RTL and the tables of `doc/stop_restart_reset_bench.rst` |
| `make gate-table`, `make signoff-figures` | the gate-level stop and reset table and the sign-off figures, read from the sign-off reports under `build/signoff/` |
| `make help` | every stage of the flow, one target each |

`build/` holds every output. A stage is redone when the content of its inputs changes, not their dates.
The whole flow takes a few minutes; the sign-off runs take most of `make signoff`.

`make handoff` builds the partition and the ECO top through the GDS merge and copies what leaves the team into `build/handoff/`, one folder per level.
Each folder holds the routed database and DEF, the final netlist, the GDS, the LEF abstract, Liberty and SPEF at slow, typical and fast, and the constraints of every mode with the budget procedure that they source.
The top's folder holds release 1.2's top under the name `greengage_ec`, and the manifest says so.
Release 1.1's top is not handed off beside it, because both are cells named `greengage_ec` with the same ports. `make handoff HANDOFF_TOP=build/greengage_ec` hands it off instead.
`scripts/handoff_manifest.py` writes `MANIFEST.tsv` with the size and sha256 of every file, and fails if any expected file is missing or empty.
Both levels' views are also committed under `views/`, the ECO top's under `views/greengage_ec_eco/` (`make views-commit-eco`), and sign-off holds them equal to the ones just built.
`doc/integration.rst` compares the block's views with its layout and describes the hand-off.

## Contents

| folder | content |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`), the integration notes (`integration.rst`), the layout pictures (`layout.rst`), the stop, restart and reset report (`stop_restart_reset.rst`), the release notes |
| `rtl/` | the RTL, one module per file |
| `model/` | the cycle-accurate reference model |
| `tb/` | the self-checking top-level testbench, twelve runs |
| `constraints/` | constraints of each level in the `func`, `shift` and `capture` modes, and the port budget procedure that they source |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts of each level |
| `tools/` | the tools' command lines, the synthesis script and the equivalence job |
| `scripts/` | the checks of the project's own and the landing checks |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | the design descriptions that the sign-off command reads |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | testbenches of the own checks, cases that each check must reject, the faults that sign-off plants |
| `views/` | the committed LEF and Liberty views of both levels and of the ECO top, generated by the flow |
| `proofs/` | the proof that digit 3 of the refresh address never passes 2, and that the refresh unit's two surviving mutants are equivalent |
