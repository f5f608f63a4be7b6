THREADS ?= 4

# SYNTHESIS
# The script takes LEVEL, BUILD_DIR, RTL_FILES, SDC_FILE, PAIR_VIEW and THREADS from the environment.
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version
# Appends the layout estimate of the run's closing note to the cell report.
SYNTH_ESTIMATE = sed -n 's/^Note: \[FLOW-040\] /layout estimate: /p'

# LINT
# $(call LINT,TOP,CELL_STUBS,FILES). Kit cells are declared by port-only stubs.
LINT = gatesyn lint --rules chip --empty-blackboxes --top $(1) --ours $(2) $(3)

# EQUIVALENCE REFERENCE
EQUIV_REF = gatesyn ref

# PLACE AND ROUTE
# Runs one OpenROAD Tcl script in batch: $(PNR) flow/pair/floorplan.tcl
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
PNR_VERSION = laypnr --version
# Options of the router's own tree builder, beyond OpenROAD's. Unbounded, it
# spends skew on slack; the top's own balancing needs the leaf trees even.
PNR_CTS_ARGS = -max_skew 0.15 -max_slew 0.25
# Release 4.0's partition tree, which the clock tree stability check's bad
# case builds again; release 4.1's partition builds its own tree.
PNR_PAIR_CTS_ARGS = -max_skew 0.15 -max_slew 0.20

# The timing rule of the sessions that write the block views: laypnr's own
# setting that times a gate's inputs one by one, as the sign-off timer does.
PNR_VIEW_SESSION = tools/view_session.tcl

# SIMULATION
SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS)
SIM_VERSION = poppy --version

# EQUIVALENCE
# Runs one job file: $(EQUIV) --config JOB. The job sets its own thread count.
EQUIV = eqcheck
EQUIV_VERSION = eqcheck --version
