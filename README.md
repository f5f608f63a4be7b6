# greengage-ec

greengage-ec is the echo and near-end crosstalk canceller of a 1000BASE-T PHY, in IHP SG13G2 at 125 MHz.
It subtracts echo and NEXT estimates from the four receive pairs' ADC samples, one cancelled sample per pair per cycle, and adapts its coefficients by sign-error LMS on the decoder's errors.
One transmit-pair partition, `ec_pair` (three 512x32 two-port SRAM tables, about 29,000 cells), is hardened once and placed four times around a central top, `greengage_ec`, which holds the cancel stage, the configuration registers and the reset and clock-stop controller.

![greengage_ec, routed: four mirrored partitions with their tables on the outer edges, the strip across the middle and the channel between the partitions (Metal2 to Metal4 shown)](doc/images/greengage_ec_small.png)

Release 1.2 is release 1.1 with a metal-only ECO at the top: ID reads the metal revision 0x01 in bits [15:8], and STATUS[14] is a sticky flag of REFUSED answers.
The ECO joins nine of release 1.1's spare gates by new wires on Metal2 to Metal5, and `ec_pair` is unchanged.
Release 1.2 is **signed off**: the whole sign-off command ends in SIGNOFF PASS at `ec_pair`, at `greengage_ec` (release 1.1's top, still built by `make`) and at `greengage_ec_eco` (the ECO top), and every own check passes.
A clean checkout of 7b02b0a passed `make signoff` (4161 s) and `--release` at all three.
Release notes, with the runs of each release, are in `doc/release_notes.rst`, and larger pictures in `doc/layout.rst`.

## Targets and results

Figures are those of release 1.2 (the ECO top with the partition), from the recorded run of commit 3c90979 (`make signoff SIGNOFF_ARGS=--record`, runs/signoff.csv) unless the last column names another.

| target | limit | measured | from |
|---|---|---|---|
| cancelled samples per pair per cycle | at least 1 | 1.0 | testbench `workload` |
| tap-0 latency, symbol port to subtractor (d = 3) | at most 8 cycles | 8 | testbench `latency` |
| sample latency, port to port (s = 1) | at most 4 cycles | 4 | testbench `latency` |
| first valid sample after wake | at most 16 cycles | 4 | testbench `lpi` |
| partition setup at slow, hold at fast | no negative slack | +0.375 ns, +0.132 ns | sign-off, `ec_pair` |
| ECO top setup at slow | no negative slack | +1.024 ns (release 1.1: +1.142) | sign-off, `greengage_ec_eco` |
| ECO top hold, every mode and corner | no negative slack | +0.080 ns (shift and capture, fast) | sign-off, `greengage_ec_eco` |
| flat block, every mode, slow to fast | no negative slack | setup +0.629 ns, hold +0.081 ns | `make flat-timing-eco` |
| recovery and removal on every reset pin | met | +5.349 ns and +0.169 ns (partition) | sign-off, `make flat-timing-eco` |
| clk_sym over the block, 9,966 registers | skew at most 0.8 ns, insertion at most 5.1 ns | 0.342 ns and 2.450 ns at slow, 0.145 ns and 1.050 ns at fast | `make clock-report-top` on the ECO |
| ECO: cells added, removed, moved | 0 | 0, 0, 0; 25 nets routed again | sign-off frozen and goals |
| ECO: frozen layers | TopMetal1, TopMetal2 and their vias unchanged | unchanged | sign-off frozen |
| spares used by the ECO | connected as listed | 9 of 44 top spare gates | `make spares-eco` |
| partition and block die | at most 1,363,100 and 6,018,000 um2 | 1,358,089 and 5,996,940 um2 (3:2) | sign-off goals |
| partition utilization | 66% | 66.8% | `make utilization-eco` |
| static IR drop per rail | 1.5% per level | at most 0.085% | sign-off ir |
| power at 125 MHz, typical | | 58.3 mW a partition, 239.9 mW the block | sign-off power |
| block views against the routed ECO top | within 0.025 ns | 0.0079 ns | `make view-check-eco` |
| router DRC, antennas, DRC and LVS | clean | clean at every level | sign-off routing, antenna, drc, lvs |

Slack by mode and corner, before and after the ECO, is in `runs/eco_timing_figures.rst`, and the ECO itself in `runs/eco_metal_revision.rst`.

## Open

- Two mutants of the refresh unit survive at the top. A proof on the unit alone shows both equivalent (runs/refresh_digit_proof.rst), and it is argued, not proved, that this carries over to the top.
- The early release of a partition in the replay test is forced on the partition's reset pin. The skew that would cause it on silicon is not simulated, and sign-off's testbench, which may not reach inside the design, only ever sees the REFUSED outcome.
- The flag's set and clear never meet at one edge, so the priority of set over clear is not exercised.
- The SPEF corners are scaled from one nominal extraction, since the kit's extraction rules are nominal only.
- Synthesis maps on the kit's later revision of the cells' Liberty, 3 to 5% slower than the copy that the layout and sign-off read.
- The block's views carry the functional mode only, and their clock-to-output arcs leave out the 5% derates.
- The partition reset's crossing at the top and the scan-mode reset entries are listed as scheme other and not verified by the crossing check.
- `signoff/pending` is empty.

## Building

The design needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD and its flow scripts' IHP platform (`$FLOW_HOME`), KLayout with its Python module (`$PYTHON_EXE`), Verilator, and the sign-off command `signoff`, which is the project's sign-off.
Synthesis, placement and routing, simulation and equivalence run on the team's tools, named in `tools/tools.mk`; `tools/README.rst` gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make check` | the test command, as CI runs it (52 steps, 1521 s on commit ee2a3a1) |
| `make signoff` | every level to GDS, the ECO, the whole sign-off command at each level and every own check (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `make final-top gds-top` | release 1.1's routed top, from the unchanged RTL and scripts |
| `make eco-src eco-route eco-final` | the ECO's patched sources, its stage on release 1.1's routed top, and its final views and GDS |
| `make handoff` | the partition and the ECO top, with constraints by mode, in `build/handoff/` |
| `make help` | every target |

## Building older releases

Each release builds from its own commit with the flow and checks of that commit.
Release 1.2 was built as an ECO on release 1.1's routed top, and its commit still has that stage.
Commits after 7b02b0a up to c36f975 add run records, release notes and the tools' notes only.

| release | commit | how to build |
|---|---|---|
| 1.0 | 637b4dd | `git checkout 637b4dd && make signoff` |
| 1.1 | dc9ca7d | `git checkout dc9ca7d && make signoff` |
| 1.2 | 7b02b0a (records up to c36f975) | `git checkout 7b02b0a && make signoff` |
