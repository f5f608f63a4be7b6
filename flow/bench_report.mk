# STOP, RESTART AND RESET TABLES FROM THE TESTBENCH
# SIM comes from tools/tools.mk.
SIM ?= $(error SIM is not set, include tools/tools.mk ahead of flow/bench_report.mk)

BENCH_REPORT_BUILD ?= $(or $(BUILD),build)
BENCH_REPORT_DIR = $(BENCH_REPORT_BUILD)/bench_report
BENCH_REPORT_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
BENCH_REPORT_SRAM ?= $(SRAMS)
BENCH_REPORT_DESIGN = designs/greengage_ec.json
BENCH_REPORT_DOC = doc/stop_restart_reset_bench.rst

# A run takes about a second on the RTL. The bench's own watchdog ends a stuck run
# long before this does.
BENCH_REPORT_TIMEOUT ?= 600

BENCH_REPORT_RUNS := $(shell python3 -c 'import json, sys; print(*(item.split("=")[1] for item in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_REPORT_DESIGN))
BENCH_REPORT_LOGS = $(BENCH_REPORT_RUNS:%=$(BENCH_REPORT_DIR)/logs/%.log)
BENCH_TABLES = python3 scripts/bench_tables.py --design $(BENCH_REPORT_DESIGN)

# SIMULATION INPUTS
# Kit cells come from their Liberty functions, the clock gates from the tests' models.
$(BENCH_REPORT_DIR)/cells_from_liberty.v: $(BENCH_REPORT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	python3 -c 'import sys; sys.path.insert(0, "scripts"); from pathlib import Path; from scan_shift import cell_models; cell_models(Path(sys.argv[1]).resolve(), Path(sys.argv[2]))' $< $@

$(BENCH_REPORT_DIR)/files.f: $(BENCH_REPORT_DIR)/cells_from_liberty.v $(BENCH_REPORT_DESIGN)
	{ realpath $< tests/models/clock_gates.v \
	    $(foreach sram,$(BENCH_REPORT_SRAM) $(SRAM_CORES),$(BENCH_REPORT_KIT)/sg13g2_sram/verilog/$(sram).v); \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(*design["files"], *design["bench"]["files"], sep="\n")' $(BENCH_REPORT_DESIGN) | xargs realpath; } > $@

# RUNS
# Every run is repeated, since it takes seconds. A failed run still leaves its log,
# closed by its exit code and wall time, for the tables to reject.
.PHONY: $(BENCH_REPORT_LOGS)
$(BENCH_REPORT_LOGS): $(BENCH_REPORT_DIR)/logs/%.log: $(BENCH_REPORT_DIR)/files.f
	@mkdir -p $(@D)
	@echo "bench run $* -> $@"
	@start=$$(date +%s%N); \
	{ echo "$(SIM) +define+FUNCTIONAL -f $< --top tb +test=$*"; \
	  timeout $(BENCH_REPORT_TIMEOUT) $(SIM) +define+FUNCTIONAL -f $< --top tb +test=$* 2>&1; \
	  code=$$?; \
	  echo "run exit $$code wall $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; } > $@.part; \
	mv $@.part $@; tail -2 $@

.PHONY: bench-report bench-report-bad
bench-report: $(BENCH_REPORT_LOGS) ## the testbench runs on the RTL, then the stop, restart and reset tables
	$(BENCH_TABLES) $(BENCH_REPORT_DIR)/logs --out $(BENCH_REPORT_DOC) --command "make bench-report"

# BAD CASES
# Every case is a copy of the logs with one fault, and it passes only if the tables
# reject it with the problem given. $(call BENCH_FAULT,CASE,RUN,SED SCRIPT,PROBLEM)
# changes the log of one run. Neither the script nor the problem may hold a comma.
BENCH_BAD_DIR = $(BENCH_REPORT_DIR)/bad

define BENCH_FAULT
	@echo "== $(1): $(2).log, $(3)"
	@mkdir -p $(BENCH_BAD_DIR)/$(1) && cp $(BENCH_REPORT_LOGS) $(BENCH_BAD_DIR)/$(1)/
	sed -i '$(3)' $(BENCH_BAD_DIR)/$(1)/$(2).log
	$(BENCH_TABLES) $(BENCH_BAD_DIR)/$(1) --out $(BENCH_BAD_DIR)/$(1).rst --expect-reject '$(4)'
endef

bench-report-bad: $(BENCH_REPORT_LOGS) ## the tables must reject a failed run, missing lines or logs and counts past their limits
	rm -rf $(BENCH_BAD_DIR)
	$(call BENCH_FAULT,failed,reset_sweep,s/^BENCH PASS$$/BENCH FAIL cycle 4000 time 32000000: dut and model disagree/,BENCH FAIL)
	$(call BENCH_FAULT,line,lpi,/^TABLE lpi_wake .* state=QUIET /d,no wake in quiet)
	@echo "== log: quiet_reset.log removed"
	@mkdir -p $(BENCH_BAD_DIR)/log && cp $(BENCH_REPORT_LOGS) $(BENCH_BAD_DIR)/log/
	rm $(BENCH_BAD_DIR)/log/quiet_reset.log
	$(BENCH_TABLES) $(BENCH_BAD_DIR)/log --out $(BENCH_BAD_DIR)/log.rst --expect-reject 'quiet_reset: no log'

	$(call BENCH_FAULT,wake_limit,lpi,/^TABLE lpi_wake loop=31 .* state=QUIET /s/ first_valid=[0-9]* / first_valid=17 /,limit 16)
	$(call BENCH_FAULT,drain_wake,lpi,/^TABLE lpi_wake loop=31 .* state=DRAIN k=17 /d,no wake in the drain cycles with k = [17])
	$(call BENCH_FAULT,predicted,lpi,/^TABLE lpi_state .* position=100 /s/ predicted=[0-9]* / predicted=199 /,predicted 199 of 260 samples)
	$(call BENCH_FAULT,kept_words,lpi,/^TABLE lpi_state .* position=250 /s/ kept_old=[0-9]* / kept_old=0 /,read no old or no new kept word)
	$(call BENCH_FAULT,sweep_offset,reset_sweep,/^TABLE reset_sweep reset=rst_mgmt_n transfer=read offset=3 /d,rst_mgmt_n: the read sweep does not cover every offset)
	$(call BENCH_FAULT,sweep_pulse,reset_sweep,/^TABLE reset_sweep reset=both transfer=write offset=2 /s/ pulse_ns=[0-9.]* / pulse_ns=39.00 /,both: offset 2 pulse of 39.00 ns)
	$(call BENCH_FAULT,access,hazards,/^TABLE pair_access /s/ status=REFUSED / status=OK /,both OK and REFUSED)
	$(call BENCH_FAULT,retrain,reset_traffic,/^TABLE retrain partition=3 /d,does not reset each partition once)
	$(call BENCH_FAULT,retrain_kept,reset_traffic,/^TABLE retrain partition=1 /s/ others_kept=[0-9]*/ others_kept=2/,dropped valid or lost)
	$(call BENCH_FAULT,quiet_release,quiet_reset,/^TABLE quiet_reset .* state=QUIET /s/ released=[0-9]* / released=0 /,no partition reset released in quiet)
