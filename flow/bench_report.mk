# STOP, RESTART AND RESET TABLES FROM THE TESTBENCH
# SIM comes from tools/tools.mk.
SIM ?= $(error SIM is not set, include tools/tools.mk ahead of flow/bench_report.mk)

BENCH_REPORT_BUILD ?= $(or $(BUILD),build)
BENCH_REPORT_DIR = $(BENCH_REPORT_BUILD)/bench_report
BENCH_REPORT_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
BENCH_REPORT_SRAM ?= RM_IHPSG13_2P_512x32_c2_bm_bist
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
	    $(BENCH_REPORT_KIT)/sg13g2_sram/verilog/$(BENCH_REPORT_SRAM).v \
	    $(BENCH_REPORT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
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
bench-report: $(BENCH_REPORT_LOGS) ## the twelve testbench runs on the RTL, then the stop, restart and reset tables
	$(BENCH_TABLES) $(BENCH_REPORT_DIR)/logs --out $(BENCH_REPORT_DOC) --command "make bench-report"

# Three copies of the logs, each with one fault: a run that failed, the wake lines
# of the quiet state removed, and a run without its log.
BENCH_BAD_DIR = $(BENCH_REPORT_DIR)/bad

bench-report-bad: $(BENCH_REPORT_LOGS) ## the tables must reject a failed run, a missing table line and a missing log
	rm -rf $(BENCH_BAD_DIR)
	for fault in failed line log; do mkdir -p $(BENCH_BAD_DIR)/$$fault && cp $(BENCH_REPORT_LOGS) $(BENCH_BAD_DIR)/$$fault/; done
	sed -i 's/^BENCH PASS$$/BENCH FAIL cycle 4000 time 32000000: dut and model disagree/' $(BENCH_BAD_DIR)/failed/reset_sym.log
	sed -i '/^TABLE lpi_wake .* state=QUIET /d' $(BENCH_BAD_DIR)/line/lpi.log
	rm $(BENCH_BAD_DIR)/log/quiet_reset.log
	for fault in failed line log; do \
	  echo "== $$fault"; \
	  $(BENCH_TABLES) $(BENCH_BAD_DIR)/$$fault --out $(BENCH_BAD_DIR)/$$fault.rst --expect-reject || exit 1; \
	done
