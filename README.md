# greengage-ec

greengage-ec is the echo and near-end crosstalk canceller of a 1000BASE-T PHY, in IHP SG13G2 at 125 MHz.
It subtracts echo and NEXT estimates from the four receive pairs' ADC samples, one cancelled sample per pair per cycle, and adapts its coefficients by sign-error LMS on the decoder's errors.
The block is one transmit-pair partition, `ec_pair` (three 512x32 two-port SRAM tables, a 39-tap direct-form echo tail, about 29,000 cells), hardened once and placed four times around a central top, `greengage_ec`, which holds the cancel stage, the configuration registers and the reset and clock-stop controller.

![greengage_ec, routed: four mirrored partitions with their tables on the outer edges, the strip across the middle and the channel between the partitions (Metal2 to Metal4 shown)](doc/images/greengage_ec.png)

The design is **not signed off**. The table gives each target against the last measured figure; `runs/` records where each figure comes from.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| cancelled samples per pair per cycle | at least 1 | 1.0 | testbench `workload` |
| tap-0 latency, symbol port to subtractor (d = 3) | at most 8 cycles | 8 | testbench `latency` |
| sample latency, port to port (s = 1) | at most 4 cycles | 4 | testbench `latency` |
| first valid sample after wake | at most 16 cycles | 4 | testbench `lpi` |
| state across a stop, against the reference model | bit-exact | bit-exact on every output, every cycle | testbench `lpi` |
| partition setup at slow, 5% OCV, 0.24 ns uncertainty | no negative slack | +0.278 ns | sign-off groups on the routed partition |
| partition hold at slow and fast, both modes | no negative slack | +0.138 ns (fast) | same |
| top setup at slow | no negative slack | +1.025 ns | sign-off groups on the routed top |
| top hold at slow and fast, both modes | no negative slack | +0.094 ns (shift, fast) | same |
| recovery and removal on every reset endpoint | met | met at both corners, both modes | same |
| clk_sym skew inside a partition | at most 0.5 ns | 0.069 ns registers, 0.30 ns with the early macro branches | sign-off, flat clock report |
| clk_sym skew over the block | at most 0.8 ns | 0.307 ns (slow), 0.131 ns (fast) | flat clock report |
| clk_sym insertion from a partition's clock pin | at most 2.7 ns | 0.93 ns (slow) | partition clock report |
| clk_sym insertion from the block port | at most 5.1 ns | 2.34 ns (slow) | flat clock report |
| macro clock branch ahead of its capture registers | 0.2 to 0.3 ns | 0.22 to 0.26 ns at slow, 0.10 to 0.13 ns at fast | partition clock report |
| utilization | 66% | 63.4% (partition, routed) | sign-off placement |
| die | 3:2 | 3055.68 x 2044.98 um, 1.494, 6.25 mm2 | floorplan report |
| channels between partitions | at most 30 um | 29.76 um | floorplan check |
| static IR drop per rail | 1.5% per level | within the limit at both levels | sign-off ir (workload activity) |
| router DRC, antennas | none | 0 and 0 at both levels | sign-off groups |
| DRC and LVS | clean | partition clean; top LVS clean, DRC 2,212 well-spacing markers at the channel edges | sign-off decks |

These figures come from the whole sign-off runs on commit 371bc84 (runs/first_signoff.rst).
The whole sign-off command has not passed at either level; `signoff/pending` lists each open item with its cause.
At the partition, 26 checks pass and gatesim (one run's scan section on the routed netlist), crossings (the reset entry) and record fail.
At the top, 23 pass, and gatesim, equiv and rtl (the partitions' scan inputs), structure (lockup latches not listed), crossings, drc (well spacing at the channel edges, three rules) and levels fail.

The RTL is frozen at commit 371bc84.
Measured at that commit, the partition has 439,691 um2 of cells and 451,950 um2 of macros in a 1512.00 x 929.88 um core (63.4%), and the top 67,369 um2 of cells in its strip and channels; the outline at 66% follows from them (doc/spec.rst, Area budget).

## Building

The design needs the IHP SG13G2 PDK (`$PDK_ROOT`), OpenROAD and its flow scripts' IHP platform (`$FLOW_HOME`), KLayout with its Python module (`$PYTHON_EXE`), Verilator, and the sign-off command `signoff`, which is the project's sign-off.
Synthesis, placement and routing, simulation and equivalence run on the team's tools, named once in `tools/tools.mk`; `tools/README.rst` gives their versions and which tool runs each step.

| command | what it does |
|---|---|
| `make check` | the test command, as CI runs it: testbench, coverage and mutants at both levels, the flow at full size through routing and GDS, early and layout sign-off groups, equivalence, scan shift, four-state simulation, floorplan targets |
| `make signoff` | every level to GDS, then the whole sign-off command at the partition and at the top, then the project's own checks |
| `make help` | every stage of the flow, one target each |

`build/` holds every output. A stage is redone when the content of its inputs changes, not their dates.

## Contents

| folder | content |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) |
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
| `tests/` | testbenches of the own checks, cases that each check must reject |
